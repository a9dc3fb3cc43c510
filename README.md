# Qazvin-SCE

Qazvin-SCE (`sce`) is one symbol-table string compression engine of a columnar
analytics accelerator. It builds a table of up to 255 symbols of 1 to 8 bytes
from a sample of string column values in five rounds, then encodes the
column's strings with that table on two encoder lanes, and sends the table
followed by the packed codes. It is implemented flat in ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C) with ten SRAM macros, full muxed-D scan in sixteen chains, and
MBIST through an IEEE 1149.1 TAP.

The block is not signed off. Run R1, the first `make signoff` from a clean
checkout (commit `909985c`, RTL `2bf7e52`), built synthesis to GDS, the
views, the sign-off run and the own scripts. Every check passed except
setup, the committed views, and rows of `signoff/pending` and the bump feed
points that the build had outgrown (see Targets). It missed setup at SS by
125.3 ps, all of it in the builder's header walk, where a sample ring read
fed the header decode in one cycle (design review S1-7). The RTL was
therefore reopened once more: the walk now latches the header bytes in a
cycle of their own (commit `4c88fa9`, run B6), and the same flow reaches
+7.5 ps at SS after the tree with it (run P10), where R1 had -130.9 ps. The
next `make signoff` builds that RTL; the views in `views/` are R1's.
`signoff/pending` lists every open item with its figure.

![Layout of sce after routing, run R1](runs/sce_route.png)

## Targets

Figures come from the runs in `runs/runs.rst`. R1 is `make signoff` on a
clean checkout of commit `909985c` (`runs/r1_clean_build.rst`; its
recorded figures are in `runs/signoff.csv`). B6 is the bench, mutant and
coverage check of the current RTL (commit `4c88fa9`), and P10 the flow on
the RTL of `a5a91e2` (the latch without the two review fixes) through the
tree stage. The SRAM views are typical-only fakeram models, so every timing
and power figure that involves a macro is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Encode rate, 8 to 128-byte strings | at least 1,900 lookups per kcycle | 1,978 | B6 |
| Encode rate, 64-byte and 1 KB strings | none (design review R1) | 1,967 and 1,766 | B6 |
| Table build, full 8 KB sample | at most 80,000 cycles | 46,043 (text), 61,016 worst (two 4,094-byte strings of random bytes), 57,129 for 8,192 empty strings | B6 |
| Compression of short strings (design review S1) | no symbol across strings | 4,096 strings `ab`: 8,192 CODE bytes for 8,192 bytes; short strings from a small set: 6,000 | B6 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 20 of 20 in control logic | B6 |
| Coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | B6 |
| Setup, every mode, SS, 5% OCV | slack at least 0 (issue: +10 ps) | 125.3 ps in R1, all in the header walk (listed); +7.5 ps after the tree with the latched walk | R1, P10 |
| Hold at SS, TT and FF | slack at least 0 (issue: +5 ps) | +5.4 ps at FF in shift and capture, +6.2 ps at FF in func and mbist, +18.6 ps at TT, +32.6 ps at SS | R1 |
| Routing, DRC and LVS | no violation, M1 to M7 | 0 detailed-route violations, 0 antenna violations; the routing, drc and lvs checks pass | R1 |
| RTL comparison | every register paired | every register and macro input paired; 5 of 52,546 compare points rest on 20,000 random cycles | R1 |
| Crossings | each synchroniser first stage feeds only its second stage | passes | R1 |
| SLVT share | at most 35% of instances | 4.3% of 104,540 instances | R1 |
| Static IR drop | 2.4% at the workload's power (issue: 2.2%) | 2.15% on VDD, 1.41% on VSS, at the bumps of the 324 um die (a rerun of the `ir` check; the whole run fed the old die's bumps and stopped, listed) | R1 |
| Power at the workload | none (plan 65 mW) | 106.8 mW at TT (sign-off power check), 33 mW of it the fixed charge for the ten macros | R1 |
| Die area | 50,780 to 52,850 um2 | 52,488 um2 (324.0 x 162.0 um) | R1 |
| Utilization | 52% within one point | 52.7% at the end | R1 |
| Instances | 100,000 planned | 86,227 cells without buffers and ties (sign-off bar 150,000), 104,540 instances in all | R1 |
| Clock insertion and spread | spread at most 100 ps (own) | `clk` 363.6 to 442.2 ps at SS, 78.5 ps (flops 75.7, lockup latches 71.2, SRAM pins 56.8); `tck` 100.6 to 103.5 ps | R1 |
| March C-, ten macros, through the TAP | under 10,000 cycles, pass bits set | 2,860 cycles from run to done, every pass bit set, the faulty macro flagged; on the final netlist | R1 |
| Sixteen scan chains | lengths within 2%, hops up to 30 um | 1,062 to 1,063 flops, 138 lockup latches, no hop over 30 um (1,063 to 1,064 flops and 26.7 um with the current RTL at global placement, CI) | R1 |
| Chain flush (0011) and random load | every chain | passes on the final netlist | R1 |
| Four-state reset | no control output unknown | passes on the final netlist, also with `tck` at 0 and `trst_n` low | R1 |
| Routing and ECO | ECO routes only what changed | route 1 h 51 min and 40.9 GB, ECO 58 min and 42.6 GB: the ECO's detailed routing still sweeps the die (listed as open) | R1 |
| Whole sign-off run | SIGNOFF PASS | FAIL: 23 checks pass; rtl and crossings failed only on their stale pending rows, ir on the old die's bump feed points (2.15% with the new ones), rebuilt on F2's views; slack open (setup) | R1 |

## Lanes and size

The first synthesis of the whole design (P1) counted, by unit:

| Unit | Cells |
|---|---|
| Table builder | 32,283 |
| Lane 0 | 21,057 |
| Lane 1 | 21,140 |
| Packer | 10,409 |
| Ingest | 6,019 |
| TAP | 233 |
| MBIST | 215 |
| Top level | 98 |
| Total | 91,454 |

One lane would give about 70,000 cells, nearer the plan's estimate of
50,000, but at most 1,000 lookups per kcycle against the specification's
1,900. `LANES` therefore stays at 2. Most of the size over the estimate is in
the builder's flop arrays (512 low single-count nibbles and 255 lengths, with
their read multiplexers) and in each lane's four 64-byte beat buffers.

## RTL freeze

The RTL is frozen at commit `4cc6afb`; at two lanes its synthesised netlist
is byte for byte that of `4c88fa9`, the RTL the flow was closed on. It was reopened from `1132280` for
the sample's string boundaries (design review S1): the SAMPLE packet carries
each string behind a one- or two-byte length header, the builder walks the
headers once a build to find the string state at each segment cut, and each
lane context stops a match at the string's end and starts a new pair chain
at each string. That change removed the pair count's limit (design review
F2-5) and fixed an empty sample after a moved cut. It was reopened once more
after run R1, for timing alone (design review S1-7): the header walk reads a
ring beat, latches the two header bytes, and decodes them in the next cycle,
one cycle more a string. An independent review of that change found no
functional fault; its two small findings (an unreachable guard and a byte
index past the beat) are in `4c88fa9`.
The last change, in `4cc6afb`, is for three lanes only (design review S1-6):
each lane context starts with as many segment credits as the packer gives it
rows of the reorder store (256 / (4 LANES), capped at 32), where it had 32 at
every lane count, and an assertion in the packer fails a write into a full
region. At two lanes both figures are 32, so the netlist is unchanged;
synthesis reads the RTL without its assertions.

## What is open

- Setup: R1 misses by 125.3 ps at SS in the header walk. The latched walk
  reaches +7.5 ps after the tree (P10), short of the +10 ps asked for, and
  has not been routed. The next `make signoff` builds it; the final RTL
  (`4c88fa9`) adds two small changes to P10's and was not built.
- The views in `views/` are R1's and will differ from the next build's, so
  the `rebuilt` check stays open until they are made again.
- Power 106.8 mW at TT against the plan's 65 mW. The lane and packer clock gates stay open for the
  whole column, and the builder's gate opens for every packer read (run C1
  gives the proposals, none built; the RTL is frozen).
- The ECO stage's detailed routing takes the whole die (40.8 GB in its first
  iteration in R1, 42.6 GB peak), so it cannot run beside a sign-off run.
  OpenROAD's detailed router has no option that limits it to given nets.
- An empty first sample from random flop values is fixed by the same gate
  as S1-1 but is not covered by a bench run. The bench assumes two lanes in
  three places: at one lane every bench run passes but the rate, the sets
  that put a header on a two-lane cut, and the ten MBIST pass bits; at three
  lanes `one_string`, `long1k` and `ring_reuse` pass since `4cc6afb` (the
  hang of design review S1-6 is fixed), with the 1 KB rate at 779 lookups
  per kcycle (run B7). Nothing checks that a build sets the reorder rows to
  match `LANES` other than the top level's own derivation.
- Two mutants survive the bench (run B6). One holds the packer's clock gate
  open after reset, which only costs power. The other resets ingest's
  `string_pending` to 1; no port can see it, because the stray string it
  hands off after a reset reaches no lane and no packer and only moves the
  next context choice (`runs/b6_walk_latch.rst`).
- Release 1.0 has not been made: it waits for a signed-off build of the
  frozen RTL.

## Using it

The tools are those of this machine: `signoff` (the project's sign-off),
`yosys` with `read_slang`, `openroad`, `verilator`, `iverilog`, `klayout`
(through `$PYTHON_EXE`), `python3` and `make`, with the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

| Command | Does |
|---|---|
| `make test` | The test command: the model's self-test, the bench with its mutants and coverage, the flow through global placement with the scan chains, the floorplan and chain checks, and the early sign-off |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `eco`, `final`, `gds` | Flow stages into `build/sce/`; a stage runs again only when its inputs' content changes. `eco` repairs slew, setup and hold on the routed database and routes the changed nets again |
| `make views` | Hand-off views of the final database into `build/sce/views/`: LEF abstract with the free M7 stripes, Liberty at SS, TT and FF, netlists, SPEF, SDC of each mode and the chain order |
| `make signoff` | A clean build to GDS and the views, then `signoff run signoff/sce.toml` and the project's own scripts |
| `make bench-lanes` | The bench at one and three lanes (`LANES_LIST`), with vector sets made by the model for each count; not part of `make test` |
| `make check-floorplan`, `make check-chains` | Hold the globally placed design to the floorplan, scan and chain targets |
| `make mode-timing` | Setup slack of each mode on the placed database |
| `python3 model/make_cases.py` | Writes the bench's vector sets into `tests/cases/` from the reference model |

The project's own scripts, which `make signoff` runs on the final netlist and
database, cover what the sign-off command does not measure:

| Script | Checks |
|---|---|
| `scripts/shift_sim.sh` | A 0011 flush and a random load and unload through every chain, from the chain hand-off file |
| `scripts/mbist_netlist.sh` | March C- on all ten macros through the TAP at 1.0 GHz, and a run with a faulty macro that must set only its fail bit |
| `scripts/four_state.sh` | No control output unknown after reset in Icarus, also with `tck` held at 0 and `trst_n` low |
| `scripts/check_chains.tcl` | Sixteen chains within 2%, hops up to 30 um, lockup latches, chain ends, each synchroniser first stage followed by its own second stage, the chain file against the nets |
| `scripts/check_targets.tcl` | SLVT share, utilization, clock insertion delay and spread at the registers |
| `scripts/check_clock.tcl` | `clk` and `tck` arrival and spread by sink group (flops, SRAM clock pins, lockup latches, each gated branch), against 100 ps |
| `scripts/power_breakdown.tcl` | Power by component and by unit at TT, with the sign-off run's workload activity |
| `scripts/drop_map.py` | Draws the sign-off run's static drop of each rail as a picture (`reports/drop_map.png`) |

`views/` holds the LEF abstract and the three Liberty models of run R1, which
`make views` writes; the sign-off run's `rebuilt` check compares them with the
ones it finds in the build folder.

The block is flat, so flat timing across a hierarchy does not apply to it.

## Documents

- `doc/specification.rst`: the design, the build and encode rules, the units, floorplan, clocks and test.
- `doc/interface.rst`: ports, packets, records, resets and TAP registers.
- `doc/integration.rst`: notes for the chip level.
- `doc/design_review.rst`: the review of the plan and what covers each finding.
