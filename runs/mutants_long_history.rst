Run L1: the long-history run and the four history survivors
==========================================================

Run L2, at the end of this page, later ran the same case as the sign-off's
extra bench, which took the mutants check to 27 of 30 and closed the row.

Run L1 is the third attempt on the mutants row, after the two rounds of
better tests that took the count over all modules from 17 to 21 and from 21
to 23 of 30. It asks whether any test at the pins can reach the four
survivors that need a nonzero reference sample in engine 1's half of the
history, and what it costs. It is a bench-only run: no layout stage ran.
The runs below were made on 2026-12-26 at commit 9354208 (the scripts) and,
for the mutants, on the mutated bench that run F5's sign-off run built at
commit e2f9920, whose RTL and bench are those of commit 9354208.

The sign-off command's lines
----------------------------

Run F5's mutants check (report.json of its sign-off run)::

   fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
   survivor 14 (all): rtl/tap_engine.sv:176: u_core.g_engine[0].engine.boundary_q[0] stuck at 0 (Yosys's $aldff, pin Q, bit 0 of 24)
   survivor 19 (all): rtl/tap_engine.sv:237: u_core.g_engine[1].engine.gain_digit[0] inverted as the condition of 'digit[0] ? {value[28], value} : (digit[1] ? {value, 1'b0} : 30'd0)', in the logic of u_core.g_engine[1].engine.increment_rows_q
   survivor 26 (all): rtl/tap_engine.sv:53: u_core.g_engine[1].engine.tap_channel_q[21] stuck at 1 (Yosys's $aldff, pin Q, bit 1 of 2)
   survivor 29 (all): rtl/tap_engine.sv:193: '~bits[1]' stuck at 0 in 'bits[2] & ~bits[1]', in the logic of u_core.g_engine[1].engine.update_digit_q

Diagnosis
---------

Every history sample is zero after a CLK-domain reset (Signal processing,
Sample schedule), and the bench may not preload memories inside the chip.
Tap k uses x[n-k], so tap 2,048, the first of engine 1, first sees a
nonzero sample in the 2,049th pass set after a reset, and its update, which
uses x[n-1-k], one pass set later. Engine 0's boundary register carries
that sample into engine 1. Each engine updates one tap a cycle over 4
channels of 2,048 taps, so a pass set takes at least 8,192 clk cycles, and
no run reaches engine 1's history in fewer than 2,049 x 8,192 = 16.8
million clk cycles (164 ms of chip time). Frames that come faster than
pass sets only wait in the frame FIFO or are dropped, and a dropped entry
writes no history.

The four survivors act only through such a sample: survivor 14 changes the
sample that engine 1 stores and so its sums, and survivors 19, 26 and 29
change engine 1's coefficient updates, which are zero while its samples
are zero.

What was built
--------------

* The case ``long_history`` of ``model/gen_vectors.py``: a reset, STEP set to
  0xFFFF, then 2,080 frames 2,200 sclk cycles apart (8,800 clk cycles, more
  than the 8,400 that a pass set takes at most), with QPSK reference
  samples and received samples of large noise (standard deviation 9,000),
  so that coefficient updates are several LSB. The generator fails unless
  the model ends with a nonzero coefficient in engine 1's half, runs at
  least 2,050 pass sets and sees no late frame. Its line::

     long_history: 243 nonzero coefficients of engine 1 after 2080 pass sets
     long_history: 35377 ops, 4577667 sclk cycles nominal (1430.5 periods), 2080 output frames, 1 primed, 0 late, 0 dropped

  243 of a possible 248: after 2,080 pass sets, 31 taps of engine 1 in
  each of the 4 channels, I and Q, have seen a sample.
* ``tests/long_history/run.sh``: the sign-off bench, unchanged, built with
  Verilator outside the sign-off command at its options (--timing, -O1, x
  values unique), the kit's SRAM model and own functional models of the
  kit cells (``tests/long_history/cells.sv``). The build must pass the
  workload run first. The first version of the cell models failed it
  (IRQ_ENABLE read 0x0000 instead of its reset value 0x001F): a reset net
  that is low from time 0 showed the simulator no falling edge, so the
  flops behind it kept their initial values. The models now let each flop
  sample its inputs once at time 0, and the build passes.
* ``tests/long_history/pins_tb.sv``: the chip with only its clocks, one reset
  and a receive frame every 2,200 sclk cycles, checking nothing.
* ``tests/long_history/selftest.sh``: the case on RTL with engine 0's
  boundary sample passed with bit 0 at 0.

Figures
-------

The long-history run on the RTL: three runs of the script and
``make own-long-history`` at commit 9354208 on a machine shared with other
runs, then the same check in a CI dry run (a clean clone with an empty HOME)
and in run F6's ``make signoff`` (runs/closing_run.rst)::

   Long history: this build passes the workload run
   Long history: 2080 output frames bit-exact, chip time 179ms, wall time 102.9 s, speed 1.738 ms/s
   Long history: 2080 output frames bit-exact, chip time 179ms, wall time 115.6 s, speed 1.548 ms/s
   Long history: 2080 output frames bit-exact, chip time 179ms, wall time 125.7 s, speed 1.423 ms/s
   Long history: 2080 output frames bit-exact, chip time 179ms, wall time 116.4 s, speed 1.536 ms/s   (CI dry run)
   Long history: 2080 output frames bit-exact, chip time 179ms, wall time 107.3 s, speed 1.667 ms/s   (run F6)
   Long history: 2080 output frames bit-exact, chip time 179ms, wall time 98.6 s, speed 1.814 ms/s   (CI dry run on the commit of run F6's record)

The speed probe, in four of those runs::

   Long history: the speed probe runs 2.912 ms/s over 230 frames
   Long history: the speed probe runs 3.235 ms/s over 230 frames; 2,049 pass sets (164 ms) need at least 51 s at that speed, against 40 s for all twelve sign-off runs
   Long history: the speed probe runs 2.012 ms/s over 230 frames; 2,049 pass sets (164 ms) need at least 81 s at that speed, against 40 s for all twelve sign-off runs   (CI dry run)
   Long history: the speed probe runs 2.829 ms/s over 230 frames; 2,049 pass sets (164 ms) need at least 58 s at that speed, against 40 s for all twelve sign-off runs   (run F6)

A first build of the same probe with the sign-off command's own cell
models ran 2.524 ms/s (20 ms in 7.9 s).

The self-test::

   BENCH FAIL: output frame 2058 mismatch: got 2eeb2b6d64cfd94680009a38146591d0, expected 2eeb2b6d64d0d94680009a37146591d0 (at 176820959142, sclk edge 4526617)
   Long history selftest: PASS, the boundary fault shows at output frame 2058

The case on run F5's mutated bench, by hand: the bench binary that the
sign-off command built for its mutants check
(build/signoff/sic_chip/mutants/bench0 of run F5's clone), with the
plusargs of the long-history run and ``+signoff_mutant=N``, as in the
repeat commands beside its mutant logs. N = 150 selects no mutant.

.. list-table::
   :header-rows: 1

   * - mutant
     - result
     - wall time
   * - none (150)
     - BENCH PASS, 2,080 frames
     - 138.2 s (1.294 ms/s)
   * - 14, engine 0 boundary bit 0
     - output frame 2,058 mismatch
     - 267.9 s
   * - 19, engine 1 gain digit
     - output frame 2,051 mismatch
     - 266.4 s
   * - 26, engine 1 channel stage 11
     - output frame 2,051 mismatch
     - 256.4 s
   * - 29, engine 1 update digit
     - output frame 2,059 mismatch
     - 257.9 s

Every earlier frame matched in each mutant run, so each survivor first
shows once samples reach engine 1's half, as diagnosed. Had the run been
one of the bench's, the draw would have counted 27 of 30 (bar 26); that
figure is this hand count, not the sign-off command's.

Result
------

The long-history run reaches all four survivors, but it takes about 100 to 130 s
on the RTL, and the pin-only probe shows that the design itself simulates
2.0 to 3.2 ms of chip time a second when built as the sign-off bench is, so
no run to engine 1's history can take less than about 50 s, beyond the
40 s that the twelve runs share. The run stays outside the bench, as the
own check ``own-long-history`` in ``make signoff`` and ``make ci``, and the
mutants row stays listed in signoff/pending with these figures. The other
three survivors are unchanged (tb/README.rst, Faults out of reach).

What was not run
----------------

* The long-history case on the synthesized and final netlists (gatesim runs
  only the bench's twelve runs).
* The sign-off command's coverage and mutants checks do not count the run.
* The mutant runs used the sign-off command's mutated bench of run F5 by
  hand; no sign-off check was run on them, and the control-logic draw was
  not tried.

Run L2: the long-history case as the sign-off's extra bench
-----------------------------------------------------------

Run L2 is the fourth attempt on the mutants row, and the first in which the
sign-off command itself runs the case. ``signoff help function`` (section
mutants) gives a longer bench of the same top a place of its own,
``[[extra_bench]]``, which counts for coverage and mutants but not at a
release. Both sign-off configurations now name the sign-off bench as it
stands (top ``sic_chip_tb``, tb/sic_chip_tb.sv, include folder tb,
timescale 1ns/1ps) with the one run
``+test=resets +case=long_history +watchdog_us=400000``, and the case's
stimulus and expected output are committed in tests/cases as generated
files of ``model/gen_vectors.py`` (``make vectors``), so that the bench
reads them from the project's root. Nothing in the RTL, the bench, the
constraints or the flow changed. The run below was made on 2026-12-27 with
the files of commit 5c929f9, except that signoff/pending still held both
mutants rows::

   signoff run signoff/sic_chip_eco1.toml --only design,bench,coverage,mutants --out build/signoff/extra_eco1

It took 13 min 1 s on the machine alone (peak resident size of the
command 0.5 GB). The command's lines::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 30 s
   PASS  coverage     3 of 3 items passed, 168 s
           note: lines: 99.2% by the design's own bench alone, which is what binds at a release
           note: branches: 98.8% by the design's own bench alone, which is what binds at a release
   FAIL  mutants      2 of 3 items passed, 780 s
           fail pending/all: nothing fails under the pending row sic_chip_eco1:mutants:all: remove the row
           note: all: 76.7% by the design's own bench alone, which is what binds at a release
           note: survivor 11 (all): rtl/sync_cell.sv:51: u_core.u_spi_regs.u_read_ack_sync.rst_n stuck at 1 at pin RESET_B of u_core.u_spi_regs.u_read_ack_sync.g_clear.g_stage[1].u_flop
           note: survivor 16 (all): rtl/tap_engine.sv:684: u_core.g_engine[0].engine.rounded_q_q[3] inverted in 'rounded_q_q >>> result_shift_q', in the logic of u_core.g_engine[0].engine.shifted_q (Yosys's $sshr, pin A, bit 3 of 42)
           note: survivor 21 (all): rtl/tap_engine.sv:98: u_core.sequencer.history_write stuck at 1 in 'if (clear_write) begin', in the logic of u_core.g_engine[1].engine.reference_write_next
           note: survivor 96 (control): rtl/error_gain.sv:465: u_core.gain.power_gain[1] stuck at 0 in 'normalizer_q <= 48'(power_gain);', in the logic of u_core.gain.normalizer_q (Yosys's $mux, pin B, bit 1 of 48)
           note: survivor 97 (control): rtl/sram_1024x64.sv:21: u_core.g_engine[0].engine.reference_memory.memory_enable stuck at 1
           note: survivor 101 (control): rtl/pass_sequencer.sv:117: u_core.sequencer.phase_q stuck at 0

and the two draws in its report::

   pass all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   pass control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

Which checks build and run the extra bench, read from the run's folder:

* bench: no. Its 17 items are the twelve runs and five items of the top,
  the clocks and the reset, as before.
* coverage: yes. It builds the extra bench (coverage/line1) beside the
  bench (coverage/line0) and runs the case once: BENCH PASS, 179 ms of chip
  time in 148.2 s. Lines (99.2%, 977 of 985) and branches (98.8%, 331 of
  335) are the same as without it: the case reaches no line or branch that
  the twelve runs miss.
* mutants: yes. It builds the extra bench with the mutants
  (mutants/bench1), runs it twice with no mutant on (143.2 s and 148.8 s,
  both BENCH PASS), and then on the mutants that the twelve runs leave
  alive.
* gatesim was not part of this run. In run E4's whole sign-off run
  (runs/release_1_2.rst) it gave 24 items, the twelve runs on the
  synthesized and the final netlist, and its folder holds no run of the
  case: gatesim does not run the extra bench.

Mutants against run F5's table (and run E3's, which is the same draw):

.. list-table::
   :header-rows: 1

   * - mutant
     - run F5 and run E3
     - run L2
   * - 14, engine 0 boundary bit 0 stuck at 0
     - survived
     - caught by the extra bench
   * - 19, engine 1 gain digit inverted
     - survived
     - caught by the extra bench
   * - 26, engine 1 channel register bit stuck at 1
     - survived
     - caught by the extra bench
   * - 29, engine 1 update digit
     - survived
     - caught by the extra bench
   * - 11, read-acknowledge synchronizer stage 2 reset lost
     - survived
     - survived
   * - 16, engine 0 rounded increment bit 3 inverted
     - survived
     - survived
   * - 21, engine-1 reference reads made writes with every mask bit low
     - survived
     - survived
   * - over all modules
     - 23 of 30 (bar 26)
     - 27 of 30 (bar 26)
   * - control logic
     - 17 of 20 (bar 14), survivors 96, 97 and 101
     - 17 of 20, the same three survivors

Every other mutant has the verdict of run E3's table, number for number
(the draw of both checks is unchanged). The three survivors that stand are
those of tb/README.rst, Faults out of reach, which no input can bring to a
pin. With mutants passing under the bars, the pending row under which
nothing failed was removed from signoff/pending for both configurations
(the file held no other row, so it went), and mutants is no longer an open
item. The figure that binds at a release stays 76.7% (23 of 30), since a
release counts no extra bench.

The own long-history check and its self-test left ``make ci`` and ``make
signoff``: the sign-off runs the same case, and the mutants table, in which
the case fails on mutants 14, 19, 26 and 29, is the run in which it is seen
to fail on a bad input. The scripts stay as ``make own-long-history`` and
``make own-long-history-selftest`` for the speed probe and for the case on
changed RTL; they were not run in run L2.
