Run F6: make signoff on the commit of the long-history run
=========================================================

Run F6 is one command, `make -j4 signoff`, in a clean clone of commit
9354208 with no build folder, 8 threads for every flow stage, started at
14:04 on 2026-12-26. Commit 9354208 differs from commit e2f9920 (release
1.0, run F5) in the long-history run and its own checks
(tests/long_history, model/gen_vectors.py, signoff/checks.inc, the
Makefile), the reason text of the mutants row in signoff/pending and
documentation; no file of the RTL, the flow, the constraints, the sign-off
configuration or the sign-off bench changed. A CI dry run on the same
commit (.ci/run in a clean clone with an empty HOME) passed in 21 m 3 s
beside it.

The flow
--------

The flow reached the final database at 15:32 and the GDS at 15:39. Every
ECO line equals run F5's, and the final database is the same file as runs
F4 and F5 (SHA-256
07e1b26f089d0d56ef5bd719ca28a52e6475f6d4815ddb1a65e9e8d714ddf532), so the
layout picture, doc/pads.rst and doc/board_timing.rst stand unchanged::

   ECO: pass 3 before, setup WNS 0.169 ns TNS 0.000 ns, hold WNS 0.173 / 0.056 ns, 16 slew and 12 capacitance misses
   ECO: 0 changed nets, 0 nets without a wire and 0 misread wires to route, 73535 nets kept
   ECO: pass 3 after, setup WNS 0.169 ns TNS 0.000 ns, hold WNS 0.173 / 0.056 ns, 16 slew and 12 capacitance misses

The sign-off run
----------------

The sign-off run inside `make signoff` ended at 17:26, with DRC in 6,413 s
(the kit's extra rules included; 760 Pad.fR markers inside black boxes,
where a bond pad meets its I/O cell, not counted) and LVS in 2,241 s::

   PASS  bench        17 of 17 items passed, 23 s
   PASS  gatesim      24 of 24 items passed, 884 s
   OPEN  mutants      1 of 2 items passed, 898 s
   PASS  lvs          24 of 24 items passed, 2241 s
   PASS  drc          3 of 3 items passed, 6413 s
   SIGNOFF OPEN sic_chip (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check passed but mutants (23 of 30 over all modules, bar 26; 17 of 20
in control logic, bar 14), whose row stands in signoff/pending.
runs/signoff.csv as recorded by this run equals the committed file of run
F5, figure for figure. From the run's report.json: power 57.6 mW, IR drop
0.385%, and 27.3 s of simulation for the bench's twelve runs.

Clock reports and own checks
----------------------------

::

   Clock report: func   sinks  6404  insertion 3.079 ns (limit 3.500)  skew 0.328 ns (limit 0.600)
   Clock report: func   registers 2.831 to 3.079 ns, mean 2.992; SRAM clocks 2.751 to 2.792 ns, mean 2.765, 0.227 ns ahead
   Clock report: shift  sinks  7676  insertion 3.230 ns (limit 3.500)  skew 0.556 ns (limit 0.600)
   Long history: 2080 output frames bit-exact, chip time 179ms, wall time 107.3 s, speed 1.667 ms/s
   Long history: the speed probe runs 2.829 ms/s over 230 frames; 2,049 pass sets (164 ms) need at least 58 s at that speed, against 40 s for all twelve sign-off runs
   Long history: PASS
   own-checks: 8 passed, 0 failed

`make signoff` ended at 17:41 with exit status 0.

What was not run
----------------

No release run (`signoff run --release`) was made on this layout: release
1.0 stays commit e2f9920, whose layout is the same file. `make handoff` was
not run in this clone. The commit that records this run changes the mutants
row's reason text in signoff/pending (the speeds and times of the
long-history runs made since) and documentation only.
