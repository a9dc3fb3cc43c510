B4: mutants after the credit-stall and ring-reuse sets
======================================================

Run B3 caught 25 of 30 mutants over all modules, one short of the 26
needed. On the RTL of commit ``8a3b904`` two of the survivors were reachable
from the ports, and two vector sets now reach them.

- Lane 0's small-credit count stuck at zero let a context write a segment
  with no credit left. The ``credit_stall`` set sends a 600-byte escaped
  string first and then seven strings of 244 escaped bytes, each exactly 32
  segments and 8 bytes, so the last segment of each later string must wait
  for the oldest string. With the mutant the context overwrote its own
  first unread row, and the bench stopped with "output beat 174 of set
  credit_stall differs".
- The clear of ingest's released-beat flags at build start, stuck at zero,
  let flags left from a column's end free ring beats early. The
  ``ring_reuse`` set ends its first column with about 100 beats handed back
  but not yet freed, and then sends an 8,192-byte string with 285 more beats
  queued behind it. The bench stopped with "output beat 251 of set
  ring_reuse differs".

``signoff run --only lock,design,bench,mutants`` then read:

=================== ========== ==========
Figure              B3         B4
=================== ========== ==========
All modules         25 of 30   27 of 30
Control logic       19 of 20   19 of 20
RTL bench time      6.7 s      11.1 s
=================== ========== ==========

Coverage (``--only coverage``) read 100% of lines and 99.2% of branches.
The one branch not reached is the builder's count saturation, which needs
a bank-0 count of 4,096 or more, while a round counts at most 8,184 pairs
split between two alternating banks.

Three survivors remain, each listed here with why no port can see it:

- The reset value of ingest's pending-string flag. A stray hand-off after
  reset reaches lanes that are in build mode and ignore it, and the packer
  clears its order queue at the end of the build. Only the choice of the
  next context changes, which the interface leaves free.
- The packer's clock-gate enable forced on. This costs clock power only,
  because the packer is idle whenever the gate would be closed.
- Bank 0's pair count bit 12 before a merge, for the reason given above
  for coverage.

Both new sets depend on the design's timing: a later change could stop
them reaching the state they aim at, and only a new mutant run would show
it.
