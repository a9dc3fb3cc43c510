# Qazvin-SCE

Qazvin-SCE (`sce`) is one symbol-table string compression engine of a columnar
analytics accelerator. It builds a table of up to 255 symbols of 1 to 8 bytes
from a sample of string column values in five rounds, then encodes the
column's strings with that table on two encoder lanes, and sends the table
followed by the packed codes. It is implemented flat in ASAP7 (SS, 0.63 V,
100 C) with ten SRAM macros, full muxed-D scan in sixteen chains, and MBIST
through an IEEE 1149.1 TAP, in a die of 324.0 x 162.0 um. One layout is to be
signed off at two periods of `clk`: 1.0 ns (`signoff/sce.toml`, the
requirements' design) and 0.952 ns, the 1.05 GHz grade for DDR5-8400
controllers (`signoff/sce_1050.toml`).

**Release 1.1 is commit `c2bf029`**, signed off at 1.0 GHz (runs R12 and R13,
SIGNOFF PASS; its record and release 1.0's are in `runs/releases.md`).
**Release 1.2, the 1.05 GHz grade, is not signed off yet.** It keeps
release 1.1's outline and pins, runs the RTL as repaired since (freeze
`95bfda6`, section RTL freeze), and is built at 0.952 ns from synthesis on
(specification, the 1.05 GHz grade). Run R16 (`runs/r16_run_pass_build.rst`)
lays out the present RTL with the present flow. On R16, at commit `725f7ce`
with `make signoff`, **the 1.0 GHz configuration reads SIGNOFF PASS**
(setup +54.3 ps at SS, hold +11.7 ps at FF, 87.235 mW against 87.4, drop
1.532%), and the grade reads SIGNOFF OPEN: every check passes but setup
+6.35 ps at SS against the goal of +10 ps and the port registers 48.975 ps
from their mean at SS against 47.6 ps, both listed in `signoff/pending`.
Run R18 (`runs/r18_clean_rebuild.rst`) built the same flow again from an
empty build folder in one session, at commit `09a0bb4`: its sign-off reads
SIGNOFF FAIL in both configurations on `rebuilt` alone, since the views
committed then were R16's and the router does not repeat exactly; every
other check of the 1.0 GHz configuration passes (setup +53.6 ps, hold
+11.7 ps, 87.234 mW, drop 1.532%), and the grade is OPEN on the same two
goals (setup +5.64 ps, port registers 48.953 ps). `views/` holds R18's
views. The sign-off of R17 (commit `50314d1`, `runs/r17_clock_swaps.rst`)
did not finish.

**The design is not signed off yet.** No `make signoff` from a clean
checkout has passed: R16's later stages resumed from saved databases, and
R18, built whole, failed `rebuilt`; the grade reads SIGNOFF OPEN on both,
and the project's chain-hop, utilization and clock-spread checks fail on
R16 and R18 (`signoff/pending`).

![Layout of the present RTL after routing, run R16](runs/r16_route.png)

## Targets of release 1.2

Bars are the specification's limits and the project's goals in
`signoff/sce.toml` and `signoff/sce_1050.toml`. Release 1.1 (R12) is the
signed-off database at 1.0 ns; R15 is the layout of the repaired RTL of
`c83af10`, and R16 that of the present RTL (`95bfda6`), each put through
sign-off in both configurations (figures of the sign-off runs, but for the
SRAM clock pins and the utilization, which are the project's own scripts').
The grade builds of release 1.1's RTL (G3) and the timing of R12 at
0.952 ns (M1) are in their run records. The SRAM views are typical-only
fakeram models, so every timing and power figure that involves a macro is
an estimate.

| Target | Bar | Release 1.1 at 1.0 ns (R12) | Repaired RTL at 1.0 ns (R15) | Repaired RTL at 0.952 ns (R15) | Present RTL at 1.0 ns (R16) | Present RTL at 0.952 ns (R16) |
|---|---|---|---|---|---|---|
| Setup at SS, func and mbist, 5% OCV, 30 ps uncertainty | at least +10 ps | +21.9 ps | +50.4 ps | **+2.35 ps, under** | +54.3 ps | **+6.35 ps, under** |
| Hold at SS and FF, every mode | at least +5 ps | +10.4 ps at FF | +6.5 ps at FF | +6.5 ps at FF | +11.7 ps at FF | +11.7 ps at FF |
| `power_mw` in the encode window, TT | at most 87.4 (1.0 GHz); at most 91.8 (1.05 GHz, Liberty part 57.2 mW) | 84.99 (Liberty 51.99) | 85.83 (Liberty 52.25) | 90.07 (Liberty 54.81) | 87.235 | 91.547 |
| Static drop, VDD and VSS | at most 2.0% | 1.423%, 1.473% | 1.927%, 1.401% | **2.023%, over**, 1.47% | 1.532%, 1.494% | 1.608%, 1.569% |
| Register clock slew at TT; port registers from the mean, every corner | 60 ps; 50 ps (1.0 GHz), 47.6 ps (1.05 GHz) | 54.8 ps; 39.8 ps | 57.9 ps; 34.9 ps at SS | 57.9 ps; 34.9 ps at SS | 37.4 ps; 48.975 ps at SS | 37.4 ps; **48.975 ps at SS, over** (61 of 1,155 registers; 37.6 at TT, 31.5 at FF) |
| SRAM and SRAM-gate clock pins at TT (own script) | at most 60 ps | 19.8 to 165.1 ps (four gates over) | 8.5 to 21.5 ps (20 pins) | the same | 8.5 to 21.8 ps (20 pins) | the same |
| Outline | die 52,488 um2, utilization at most 53%, pins on their release 1.1 edges, M7 reservation unchanged | 52,488 um2, 52.8% | 52,488 um2, **53.4%, over** (own script) | the same | 52,488 um2, **54.0%, over** (own script) | the same |
| Throughput, build | at least 1,900 lookups per kcycle; at most 80,000 cycles | 1,978; 46,043 | 1,981; 46,039 | the same | 1,983; 46,039 | the same |
| Sign-off verdict | SIGNOFF PASS | PASS (R12, R13) | **PASS** | FAIL: `goals` (setup, drop) | **PASS** | OPEN: `goals` (setup), `clocks` (port skew) |

On the present RTL (run B10 and R16's sign-off) the bench's builds take at
most 61,016 cycles at two lanes (two_strings), the workload's build 46,039
with 1,983 lookups per kcycle, and strings of one segment each leave at 500
per kcycle. The longest builds among the bench's samples take 73,028 cycles
at one lane (run_straddle), 61,016 at two and 61,014 at three. The longest
build known at one lane is 79,846 cycles, on the layout of the model's set
unit_gaps, which the bench does not run (seeds 1 to 40 of its random bytes
with `scripts/unit_gaps_sweep.sh`: 79,721 to 79,846 cycles, run B11), so
the limit of 80,000 cycles holds on it by 154 cycles (specification, Cycle
budget).

## What is open

- The design is not signed off. R16's stages ran in two sessions from the
  saved databases of the build folder; R18 ran every stage in one session
  but its sign-off failed `rebuilt` against R16's views. The 1.0 GHz configuration reads SIGNOFF PASS on
  R16, but the grade reads SIGNOFF OPEN on R16 and R18; two goals of
  `signoff/sce_1050.toml` miss and stand in `signoff/pending` with R18's
  figures:
  - Setup +5.64 ps at SS against +10 ps (R16 +6.35). The worst paths run from the
    `m_axis_tready` port, whose 500 ps budget counts from the port
    registers' mean clock, through the packer's skid-select fanout (eleven
    buffers, already SLVT) to `u_packer.skid_data`, about 336 ps of logic
    and wire that neither the ECO's repair nor the threshold swaps
    shortened.
  - The port registers stand 48.953 ps from their mean at SS against
    47.6 ps (61 of ingest's 1,155; `u_ingest.entry_data[0][255]` at
    416.1 ps against a mean of 367.2 ps; R16 48.975 ps). The tree stage moves a unit gate
    up the tree only while its port registers average more than 35 ps
    after the mean, and bounds no single register.
  - Threshold swaps of clock buffers in the final stage (run R17,
    `flow/clock_swap.tcl`) took the flow's own figures to +14.4 ps and
    40.6 ps on R16's ECO database. On a copy of R18's, `signoff run
    --only clocks,slack` of the grade read setup +14.4 ps and the port
    registers within 47.6 ps (its `clocks` failure is the two pending
    port-skew rows, under which nothing failed); no whole sign-off has run
    with the swaps, so the script is not part of the build.
- Two of the project's own checks fail on R16's and R18's final databases and are
  listed in `signoff/pending`: the utilization is 54.0% of the core
  against 52% within 1 point (the floorplan plans 53.0%; the tree, routing
  and ECO repairs add the rest), and `check_clock.tcl` at SS finds
  `clk`'s sinks spread over 122.5 ps (345.7 ps in lane 0 to 468.3 ps at
  the SRAM gate of `u_ingest.u_sample_1`), 104.7 ps over the flops,
  against 95.2 ps, while every branch keeps within it. At global placement
  `check_floorplan.tcl` reads 53.1% with the tree's share, also listed.
  `check_clock.tcl` reports `tck`'s groups as passing whatever their
  spread, and `check_targets.tcl` reads the falling-edge branch of `tck`
  10 ns late; neither holds `tck` to a limit.
- At power-up, until the third `clk` edge with `rst_n` low, the registers
  behind `m_axis_tvalid` hold their random start values, so the block can
  offer a beat while in reset (the interface page allows it, and the
  integration notes tell the receiver to ignore the stream while `rst_n` is
  low); AXI4-Stream asks for TVALID low throughout reset. The bench takes
  output beats only from that edge on.
- The TAP flops that load on the falling edge of `tck` sample `scan_en`
  and a chain's `scan_in` half a period after the edge that their 45%
  input delay counts to; placement feeds their scan muxes from a buffer
  of their own beside the `scan_en` port buffer, and the tree stage gives
  them a later clock (specification, Test). At R14's tree stage `scan_en`
  kept 166.6 ps into them and `tdo` 67.7 ps out of them in shift; at the
  tree stage of a trial with the present placement (R14's global placement,
  commit `a73a77d`) 200.8 ps and 69.2 ps. The tree stage aims the delay at
  `tck_inverter`'s input, about 100 ps ahead of the flops, so the window is
  not shared evenly.
- The ECO's detailed routing stopped with `DRT-1231` (a pin without access
  point) on scan pins of cells that the ECO did not change (R9, R10, R11).
  The cause is found (design review R2-3): the router's repair worker meets
  a pin through a wire end that lies on the pin but on none of its access
  points, and finds no point of that pin inside its box.
  `flow/eco_access_check.py` lists such pins before the ECO's first
  routing attempt (56 scan-flop pins in run G3) and `flow/eco.sh` unroutes
  their cells' nets; the per-build list `flow/eco_access_pins.txt` is gone.
  In G3 and R16 (55 pins) the ECO routed in its first attempt with 0 violations. The retries on `DRT-1231` stay in `flow/eco.sh`.
- The detailed router does not repeat exactly at a fixed thread count (R12
  against R11, and G3 against G2: -3.6 and -3.2 ps after routing from the
  same inputs; design review R2-5). R18's routing, from inputs equal to
  R16's, gave Liberty models whose input capacitances on eight
  `s_axis_tdata` pins differ from R16's by 2 to 4%, over the `rebuilt`
  check's 1%, so a rebuild of the routing can fail `rebuilt` against the
  committed views.
- The detailed router's memory (40.6 GB in R12's routing, 39.5 GB in its
  ECO, at six threads) is not explained, and the target of a route and ECO
  in half the machine is missed (design review R1-3, run D1).
- Gated macros take no clock edge without chip enable, so the fakeram
  model's unknown output on an idle edge no longer checks that read data is
  used only in the cycle after its read (design review G-3).
- The bench assumes two lanes in two places (the rates and the sets that
  put a header on a two-lane cut). `make bench-lanes` at `10f1cb4` (run
  B9): at three lanes every run passes but `edge_cases`, which stops at the
  set `sample_headers` that the generator cannot make there; at one lane
  `workload` fails its two-lane rate (995 lookups per kcycle), `long_strings`
  its rate of one-segment strings (470 per kcycle, below one every two
  cycles, because the lane's single pipeline bounds strings that need a
  lookup; the interface page states that rate for two and three lanes), and
  `edge_cases` stops at the set `lengths`. Nothing checks
  that a build sets the reorder rows to match `LANES` other than the top
  level's own derivation. An empty first sample from random flop values is
  fixed by the same gate as S1-1 but is not covered by a bench run.
- At R16's global placement and in its final database one scan hop is
  30.3 um (chain 3 into `u_builder.walk_byte[1]`) against the chains' 30 um; the stitcher's 2-opt
  pass, which aims at 20 um, left it. It stands in `signoff/pending` as
  `chains_hops`.
- A context whose next token lies behind a run of empty strings still
  holds back the counting order while it passes the run, now a ring beat
  (32 bytes) a turn instead of eight bytes, so runs whose token numbers lie
  more than four apart are still passed one after another (specification,
  Cycle budget). At one lane a slot without a token for a header beyond the
  window of the slot before it is waited on the same way, four cycles
  each. Passing them side by side for any placement would need each
  context to hold as many tokens as a run can let the others make. The
  longest build known at one lane is 79,846 cycles (the unit_gaps layout,
  run B11), 154 cycles inside the limit of 80,000; nothing bounds every
  placement.
- Four mutants survive the bench (runs B8 to B10). Three are explained in
  `runs/releases.md` (What was open at release 1.1): the packer's clock gate
  held open after reset (power only), ingest's `string_pending` reset to 1
  (no port can see it), and the builder's clear-state branch applied in
  every state (it only delays the next build's start by up to 255 cycles,
  which no run measures). The fourth makes lane 0's run measure read the
  arrival of another context's front beat; it matters only for a header
  slot that starts in a front beat not yet arrived, which the bench's sets
  never reach, and otherwise shortens a few passes (`runs/b10_run_pass.rst`).

## Using it

The tools are those of this machine: `signoff` (the project's sign-off),
`yosys` with `read_slang`, `openroad`, `verilator`, `iverilog`, `klayout`
(through `$PYTHON_EXE`), `python3` and `make`, with the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

| Command | Does |
|---|---|
| `make test` | The test command: the model's self-test, the bench with its mutants and coverage, the flow through global placement with the scan chains, the floorplan and chain checks, and the early sign-off |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `eco`, `final`, `gds` | Flow stages into `build/sce/`; a stage runs again only when its inputs' content changes. `eco` (`flow/eco.sh`) repairs slew, setup and hold on the routed database and routes the changed nets again, in a second session; before it, `flow/eco_access_check.py` lists the pins whose wires end off every access point and their cells' nets are unrouted, and the session starts again with the named cells' nets unrouted if the router still stops on a pin without access point |
| `make views` | Hand-off views of the final database into `build/sce/views/`: LEF abstract with the free M7 stripes, Liberty at SS, TT and FF, netlists, SPEF, the SDC of the scan modes and of func and mbist at 1000 and 952 ps (`sce_func_1000.sdc`, `sce_func_952.sdc`, ...), and the chain order |
| `make signoff` | The build to GDS and the views (each stage whose inputs' content changed, so every stage in a fresh checkout), then `signoff run` of `signoff/sce.toml` (1.0 GHz) and `signoff/sce_1050.toml` (the 1.05 GHz grade) side by side on the one build, seven threads each, then the project's own scripts, the build-phase power among them |
| `make CLK_PERIOD_PS=1000 ...` | The flow implements `clk` at 952 ps (the 1.05 GHz grade) unless told otherwise; the period enters every stage's input hash |
| `make bench-lanes` | The bench at one and three lanes (`LANES_LIST`), with vector sets made by the model for each count; not part of `make test` |
| `make check-floorplan`, `make check-chains` | Hold the globally placed design to the floorplan, scan and chain targets |
| `make mode-timing` | Setup slack of each mode on the placed database, and the worst setup and hold slack into and out of the flops on the falling edge of `tck` |
| `scripts/grade_paths.tcl`, `scripts/grade_paths.py` | Failing endpoints of a mode at a corner by class, and what binds the worst paths (run M1); not part of `make signoff` |
| `scripts/unit_gaps_sweep.sh LANES OUTDIR FIRST COUNT` | Build cycles of the unit_gaps layout over seeds of its random bytes, on the bench at that lane count (run B11); not part of `make signoff` |
| `flow/clock_swap.tcl` | Threshold swaps of clock buffers on the extracted final database, toward the port window and for setup (run R17); sourced by no stage, so not part of `make signoff` or the continuous integration; the final stage of commit `50314d1` runs it |
| `python3 model/make_cases.py` | Writes the bench's vector sets into `tests/cases/` from the reference model |

The project's own scripts, which `make signoff` runs on the final netlist and
database, cover what the sign-off command does not measure:

| Script | Checks |
|---|---|
| `scripts/shift_sim.sh` | A 0011 flush and a random load and unload through every chain, from the chain hand-off file |
| `scripts/mbist_netlist.sh` | March C- on all ten macros through the TAP (the locked netlist bench, 1.0 ns; its simulation has no delays, so it proves the algorithm and its cycle count, and at-speed operation at 0.952 ns rests on the mbist mode's timing in `signoff/sce_1050.toml`), and a run with a faulty macro that must set only its fail bit |
| `scripts/four_state.sh` | No control output unknown after reset in Icarus, also with `tck` held at 0 and `trst_n` low |
| `scripts/check_chains.tcl` | Sixteen chains within 2%, hops up to 30 um, lockup latches, falling-edge elements at chain heads, chain ends, each synchroniser first stage followed by its own second stage, the chain file against the nets |
| `scripts/check_targets.tcl` | SLVT share, utilization, clock insertion delay and spread at the registers |
| `scripts/check_clock.tcl` | At SS, `clk` and `tck` arrival and spread by sink group (flops, SRAM clock pins, lockup latches, each gated branch), against 10% of the period (95.2 ps); at TT (`CHECK_CORNER=TT`), the slew at every SRAM clock pin and its gate's clock pin, against 60 ps |
| `scripts/power_breakdown.tcl` | Power by component and by unit at TT in each configuration's encode window, each clock gate's open share and each macro's power; `make power-build` runs it on the build phase (1,000 to 46,500 ns at 1.0 GHz) for information |
| `scripts/drop_map.py` | Draws each sign-off run's static drop of each rail, labelled, with a colour bar in percent of VDD (`reports/drop_map.png`, `reports/drop_map_1050.png`) |

`views/` holds the LEF abstract and the three Liberty models that
`make views` wrote in run R18, the layout of the present RTL; the sign-off
run's `rebuilt` check compares them with the ones it finds in the build
folder.

The block is flat, so flat timing across a hierarchy does not apply to it.

### Time of `make signoff`

| Part | Budget | Measured (G3, `make signoff` at `fa04c84`) |
|---|---|---|
| Synthesis, floorplan, global placement, placement | 30 min | 32 min (1.5, 5, 21.5 and 4.3 min; the continuous integration run shared the machine) |
| Tree | 25 min | 24 min |
| Routing | 1 h 50 min | 1 h 51 min, 39.0 GB |
| ECO, one attempt | 1 h 05 min | 1 h 03 min, 38.0 GB (its pin-access check 6 min) |
| Final, GDS, views | 15 min | 8 min |
| The two sign-off runs, side by side at seven threads each | 75 min | 72 min |
| The project's scripts | 30 min | 22 min (run by hand on the same database, see the run record) |
| Total | 5 h 50 min | 5 h 13 min up to the end of the sign-off runs |

Each retry of the ECO's detailed routing adds about 40 minutes. R16's
stages took 2.2, 7.0, 27.1 and 6.1 min up to placement, 37.4 min for the
tree, 2 h 37 min (41.7 GB) for routing, 1 h 03 min (40.3 GB) for the ECO,
under 15 min for the final, GDS and view stages, and 81 min for the two
sign-off runs.


## RTL freeze

The RTL is frozen at `95bfda6`. It reopened from release 1.1's freeze
(`aa5a6e9`) for seven repairs, each with its bench test (runs B9 and B10,
`runs/b9_rtl_repairs.rst` and `runs/b10_run_pass.rst`):

| Unit | Change | Reason |
|---|---|---|
| Lane | A header slot passes every empty string in its 8-byte window, and a token that ends its string reads the headers after it in its own slot | A context in a run of headers held the counting order, and the other contexts, for up to 190,000 build cycles |
| Lane | A header slot passes a run of empty strings up to a ring beat at a time and needs no free token slot, and a beat passed asks for the next one in the same cycle | Runs of empty strings at different token numbers in several segments held the counting order one after another, over 80,000 build cycles at one lane |
| Builder | The header walk passes a run of empty strings in one step | At one lane the walk's three cycles a header took a build over 80,000 cycles |
| Packer | A segment read takes the heap port whenever it may issue | Strings of one segment left at 0.43 a cycle, not one every two cycles |
| Ingest | The error flag is set for a beat past the 256th only when it carries bytes | An 8,192-byte packet with an empty last beat set the error |
| TAP | `tdo` changes on the falling edge of `tck`, and the instruction and MBIST control registers load on the falling edge in Update-IR and Update-DR | IEEE 1149.1 edges |
| TAP, MBIST | The TAP copies the fail bits at its synchronised done and reports them two `tck` edges later if done holds | A capture at `rst_n` read done with no pass bit |

The 1.05 GHz grade keeps the rest of release 1.1's RTL, since every path
that M1 found failing lies within the 48 ps that the shorter period takes
and the recurrence stages that bind are logic that repair reaches
(specification, the 1.05 GHz grade). The history of the freezes is in
`runs/releases.md`.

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

## Documents

- `doc/specification.rst`: the design, the build and encode rules, the units, floorplan, clocks and test.
- `doc/interface.rst`: ports, packets, records, resets and TAP registers.
- `doc/integration.rst`: notes for the chip level.
- `doc/design_review.rst`: the review of the plan and what covers each finding.
- `runs/runs.rst`: every run that decided something, with its record; `runs/releases.md`: the record of releases 1.0 and 1.1.
