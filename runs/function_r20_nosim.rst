Run N1: release 2.0's function group without a [sim] model
==========================================================

Release 2.0's configuration gave the sign-off command a model of the kit's
clock gate ``sg13g2_slgcp_1`` in a ``[sim]`` table, so that the gated edge
bench could read each engine gate's edge count from it. The command used
that model in every simulation, gatesim on both netlists included (its
note "simulated by the project's own models: sg13g2_slgcp_1"), although
``signoff help`` gives ``[sim]`` models for delay lines, oscillators and
own cells only.

The configuration now has no ``[sim]`` table, and the kit's cell keeps the
command's own model everywhere. The gated edge bench binds a counter of its
own into every instance of the cell, and only the two counters whose path
is ``dut.u_core.g_engine[N].engine.engine_gate.u_cell`` count, on the
cell's ``GCLK`` pin, which is the engine's gated clock (tests/gate_edges,
How the edges are seen). A hierarchical reference to ``engine_clk`` or to
the wrapper's ``gated_clk`` cannot be used, because the mutants check
builds the extra benches on a flat netlist that Yosys writes from the RTL.
There no RTL net name is left, and Verilator stops with "Can't find
definition of 'u_core' in dotted scope/variable: 'dut.u_core'" when that
reference is compiled against run S1's netlist (mutants/mutated.v). The
cell instance keeps its RTL path as an escaped name, and ``%m`` prints it
with the same dots as in the RTL.

The bench's counts are those of the specification (Power and clock gating,
Gated edge counts) and did not change. ``make gate-edges`` prints the same
windows, edges and counts as before for both seeds, and ``make
gate-edges-selftest`` fails all three engine clock faults on their counts
with the RTL's assertions off::

   Gate edges selftest: engine_clock_late caught: BENCH FAIL: window 'pass set 1 after chip reset 1': 8331 edges, expected 8333 (at 101609557, clk edge 10405)
   Gate edges selftest: engine_clock_early caught: BENCH FAIL: window 'pass set 1 after chip reset 1': 8331 edges, expected 8332 (at 101609557, clk edge 10405)
   Gate edges selftest: engine_clock_open caught: BENCH FAIL: window 'clear after chip reset 1' ends at edge 1341 with the engine clock running (1291 edges) (at 13093932, clk edge 1341)
   Gate edges selftest: PASS, 3 of 3 faults caught

A copy of the RTL with ``engine_gate`` renamed fails the bench with
``BENCH FAIL: 0 engine clock gates found, 2 expected``.

The run
-------

Run N1 reran the function group on commit 26eba93 against run S1's
database. synth.v, final.odb, final.gds, final.def and final.v were copied
from run S1's build/flow (final.odb SHA-256 b7117692...), and the RTL is
release 2.0's frozen RTL of commit 369947d. The command was::

   signoff run signoff/sic_chip.toml --only function -j 4 --out build/signoff/r20_function

It ended with exit status 0 after 44 min 8 s at 4 cores::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 132 s
   PASS  coverage     3 of 3 items passed, 241 s
   PASS  gatesim      24 of 24 items passed, 2026 s
   PASS  mutants      2 of 2 items passed, 2646 s
   SIGNOFF PARTIAL sic_chip (not signed off): 5 passed; not run: lock, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The function group does not hold the faults check, so it ran on its own on
the same commit, ``signoff run signoff/sic_chip.toml --only faults -j 4
--out build/signoff/r20_faults``, in 82 s::

   PASS  faults       3 of 3 items passed, 81 s

Each fault fails the bench through the RTL's assertions, as in run S1
(``engine clock stopped during a pass set`` for the late enable, ``engine
operation while the engine clock is stopped`` for the early one and
``engine clock running in an idle cycle`` for the enable held open).

.. list-table::
   :header-rows: 1

   * - figure
     - run S1, with the ``[sim]`` model
     - run N1, without it
   * - bench, twelve runs
     - 17 of 17 items
     - 17 of 17 items
   * - coverage, lines
     - 99.209% (1,003 of 1,011)
     - 99.209% (1,003 of 1,011)
   * - coverage, branches
     - 99.148% (349 of 352)
     - 99.148% (349 of 352)
   * - mutants, all modules (bar 26)
     - 26 of 30, 1 set aside
     - 26 of 30, 1 set aside
   * - mutants, control logic (bar 14)
     - 18 of 20, 1 proved equivalent
     - 18 of 20, 1 proved equivalent
   * - mutants caught by the gated edge bench alone
     - 102, the sequencer's ``phase_q`` stuck at 0
     - 102, the same
   * - gatesim, both netlists, four starts each
     - 24 of 24, on the project's model of ``sg13g2_slgcp_1``
     - 24 of 24, on the command's model
   * - faults
     - 3 of 3
     - 3 of 3

The draw and every verdict in mutants/mutants.csv are those of run S1.
Only the run named as the first to catch two mutants changed (25 and 29,
caught by ``test=missing_doubled`` instead of ``test=workload`` and
``test=freeze_regs``). The survivors are the same six (11, 15, 21 and 24
over all modules, 96 and 97 in control logic). Mutant 102 failed the
gated edge bench on the flat netlist with ``BENCH FAIL: window 'pass sets
3 to 5 after chip reset 1, back to back, set 2': 8332 edges, expected
8333``. The times are not comparable with run S1's (gatesim 908 s, mutants
1,337 s), which ran with more cores during the whole sign-off.

Not run
-------

- Only the function group and the faults check ran. The layout, timing,
  logic and decks checks, the release bars and the record of figures were
  not run, since the database and the RTL are run S1's.
- The sign-off command runs no extra bench in gatesim, so neither the
  gated edge bench nor the long-history case ran on the synthesized or the
  final netlist.
- At a release the command counts no extra bench, so the release run's
  mutants item still counts the twelve runs alone (24 of 30 in run S1).
