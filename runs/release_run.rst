Run F5: the release run of release 1.0
=======================================

Run F5 is the closing run of the closure work and the release run of
release 1.0. It is one command, `make -j4 signoff`, in a clean clone of
commit e2f9920 with no build folder, 8 threads for every flow stage, and
nothing else running on the machine beside it. Once its sign-off run had
ended, `signoff run signoff/sic_chip.toml --release --out
build/signoff/release` ran in the same clone on its layout, and `make
handoff` collected the hand-off package there. Commit e2f9920 differs from commit 7639e91 of run
F4 only in documentation and run records (runs/signoff.csv recorded from
run F4's second sign-off run), so every stage had the inputs of run F4.

The flow
--------

`make -j4 signoff` started at 08:54 and reached the GDS, the views and the
board timing sheet at 10:15; detailed routing ended at 09:37 and the three
ECO passes at 10:08. Every figure up to the final database equals run
F4's, and the final database is the same file: its SHA-256 is
07e1b26f089d0d56ef5bd719ca28a52e6475f6d4815ddb1a65e9e8d714ddf532 in both
runs, so doc/pads.rst and doc/board_timing.rst, which name that hash, stand
unchanged. The ECO passes, from the flow's log (slow corner, on the
extraction)::

   ECO: pass 3 before, setup WNS 0.169 ns TNS 0.000 ns, hold WNS 0.173 / 0.056 ns, 16 slew and 12 capacitance misses
   ECO: 0 drivers sized up on the extraction
   ECO: 0 changed nets, 0 nets without a wire and 0 misread wires to route, 73535 nets kept
   ECO: pass 3 after, setup WNS 0.169 ns TNS 0.000 ns, hold WNS 0.173 / 0.056 ns, 16 slew and 12 capacitance misses

The 16 slew and 12 capacitance misses in these lines are the flow's own
count against the pad cells' Liberty limits, all on pad pins that face the
board; sign-off holds those pins to their delay tables' range instead, and
its electrical check passes.

The sign-off run
----------------

The sign-off run inside `make signoff` started at 10:15 and ended at
12:15, with DRC in 7,164 s (the kit's extra rules included) and LVS in
2,342 s. Its verdict::

   SIGNOFF OPEN sic_chip (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check passed but mutants, whose row stands in signoff/pending::

   OPEN  mutants      1 of 2 items passed, 877 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)

The control-logic draw passed with 17 of 20 (bar 14). The seven survivors
over all modules are the seven of run F4, with the causes in
tb/README.rst (Faults out of reach). The bench's twelve runs simulated 1.4
to 1.7 ms of chip time a second in this run (Verilator's own lines in the
bench logs, 24 s for the bench check), so a run that reached the first
nonzero sample in engine 1's half of the history, about 165 ms after a
reset, would take 100 to 120 s alone, against 40 s for all twelve runs.

runs/signoff.csv as recorded by this run equals the committed file of run
F4, figure for figure. The main figures (report.json of the run):

.. list-table::
   :header-rows: 1

   * - figure
     - run F5
     - limit
   * - worst setup slack: func slow / typ / fast
     - +0.380 / +1.954 / +2.022 ns
     - at least 0
   * - worst setup slack: shift slow / typ / fast
     - +2.256 / +5.207 / +6.891 ns
     - at least 0
   * - worst hold slack: func slow / typ / fast
     - +0.200 / +0.117 / +0.069 ns
     - at least 0
   * - worst hold slack: shift slow / typ / fast
     - +0.339 / +0.196 / +0.110 ns
     - at least 0
   * - electrical, pins over slew, capacitance or fanout
     - 0 (19 of 19 items)
     - 0
   * - clock-pin slew, typical corner
     - 59.0 ps
     - at most 150 ps
   * - power, func workload, typical corner
     - 57.645 mW (clock 25.3, registers 21.1, SRAMs 9.9, other logic and pads 1.3)
     - none
   * - static IR drop, VDD
     - 0.385% (4.6 mV)
     - at most 3%
   * - cell area, utilization
     - 1,190,177 um2, 51.70%
     - 52% at RTL freeze
   * - DRC
     - 0 counted (760 Pad.fR markers inside the pad cells' black boxes not counted)
     - 0
   * - LVS
     - 24 of 24 items
     - every item

The recipe then ran the clock reports on the extracted layout, their
self-test and the own checks, all passing, and `make signoff` ended at
12:27 with exit status 0::

   Clock report: func   sinks  6404  insertion 3.079 ns (limit 3.500)  skew 0.328 ns (limit 0.600)
   Clock report: func   registers 2.831 to 3.079 ns, mean 2.992; SRAM clocks 2.751 to 2.792 ns, mean 2.765, 0.227 ns ahead
   Clock report: shift  sinks  7676  insertion 3.230 ns (limit 3.500)  skew 0.556 ns (limit 0.600)
   Selftest: PASS, the check failed on a skew limit of 1 ps
   Utilization: PASS 51.70%, at most 60%, target 52% at RTL freeze
   TopMetal2 spacing: PASS, no pair closer than 5 um
   Currents: Metal3: worst 79.2% of 2 mA, 1.58 mA over 1 um on VSS at (289, 1783.5)
   Scan shift: PASS
   own-checks: 7 passed, 0 failed

The worst supply pad junction is again pad_vss_right's Metal4 pin at
32.1% of its DC limit.

The release run
---------------

`signoff run signoff/sic_chip.toml --release --out build/signoff/release`
ran in the clone from 12:25 to 13:10 (44 minutes) on run F5's layout. It
started while `make signoff` still ran its last own checks (the four-state
runs and the scan shift, about 1.5 minutes of one core), after the sign-off
run inside `make signoff` had ended; no other sign-off run ran beside it.
Its verdict::

   SIGNOFF FAIL sic_chip (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults

Every check passed but mutants, which at a release fails although it is
listed in signoff/pending (the same 23 of 30 over all modules and 17 of 20
in control logic). The record check passed, 17 of 17 items: the figures of
the release run agree with runs/signoff.csv at the release commit. DRC took
2,501 s without the kit's extra rules (sign-off's note: "the kit's extra
rules were not run: this is a release of over 10,000 cells") and LVS
2,661 s.

`make handoff` then wrote build/handoff with 14 files and its manifest
(commit e2f9920 on every row). Against run F4's package, the GDS, the
netlists, the LEF, the Liberty views, the SDC files and both pages have the
same SHA-256; the three SPEF files differ only in their date line.

What was not run
----------------

- Power was run at the typical corner only, as the configuration asks; the
  activity comes from the bench's workload run without cell delays, so
  glitch power is left out (sign-off's note).
- The rtl check rests 49 of 25,827 compare points on 20,000 random cycles
  instead of a proof (sign-off's note), and compares with scan_en and
  test_mode at 0.
- The antenna check does not judge the inputs of the output pads and the
  bond pads, for want of antenna values in their LEF (sign-off's note).
- The lock check had nothing to compare in the clone's folder (N/A); in the
  working copy `signoff lock` passed on the same files.
- The release run leaves out the kit's extra DRC rules at this size
  (sign-off's note); the `make signoff` run ran them.
