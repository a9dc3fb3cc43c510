D1: where the detailed router's memory goes
===========================================

D1 is two short trials of the routing stage's detailed routing alone, on
R11's globally routed database (``global_route.odb``, the same database
that R11's routing continued from), each stopped early on purpose, to find
whether the router's 37 to 40 GB is the allocator's or the router's own
(design review R1-3). Each trial reads the database, runs
``detailed_route -verbose 1`` as the routing stage does, and logs the
process's resident memory every 10 s; a watch stopped it at 16 GB, so that
the closing build running beside it kept its memory. The router prints its
own memory at each tenth of an iteration; the table gives it before the
0th iteration and at its first tenth.

===============================  ===========  ============  ==========  ===========
Trial                            Threads      Before        At 10%      Growth
===============================  ===========  ============  ==========  ===========
R11's routing stage (glibc)      6            5,136 MB      14,327 MB   9.2 GB
jemalloc (``LD_PRELOAD``)        6            1,639 MB      11,098 MB   9.5 GB
glibc                            3            2,134 MB      11,035 MB   8.9 GB
===============================  ===========  ============  ==========  ===========

The first tenth took 1 min 40 s at six threads with either allocator and
3 min 30 s at three.

What it shows:

- The growth inside the 0th iteration is the router's own: about 9 GB per
  tenth in its first fifth, the same with glibc's or jemalloc's allocator
  and at three or six threads. Neither the allocator's fragmentation nor
  anything held per thread explains it. Two malloc arenas (the earlier
  trial, ``MALLOC_ARENA_MAX=2``) made pin access 4.5 times slower and never
  reached the iterations.
- glibc's per-thread arenas hold about 3.5 GB more than jemalloc at six
  threads before the iterations start (5.1 against 1.6 GB). Preloading
  jemalloc would lower the peak by that much, not to half the machine, and
  was not put into the flow.

What was not done: no run went past the first fifth of the 0th iteration,
so the peak under jemalloc is inferred, not measured; which of the
router's structures grows was not found (that needs the router's source or
a heap profile, not run).
