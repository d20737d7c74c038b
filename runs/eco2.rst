ECO 2: release 2.1 on release 2.0's routed database
===================================================

Release 2.1 adds REVISION, RANGE and RANGE_IRQ_ENABLE (doc/interface.rst)
as an engineering change order on the routed database of release 2.0's run
S1. The runs below are development runs of the ECO stage on run S1's
database, copied from its clean clone into this machine's build folder, on
2026-12-28 (15 cores, 47 GB). None of them is the uninterrupted ``make -j4
signoff`` in a clean clone that signs release 2.1 off, which has not run.

Cones
-----

eco/eco2_cones.py compared every endpoint of release 2.0's synthesized
netlist and of the patched RTL's (build/eco2/logs/cones.log)::

   Cones: 26075 endpoints before, 26111 after
   Cones: 36 endpoints added, 2823 mapped to other gates, 5 of those differ on 4096 random patterns
   Cones: changed ('u_core.u_spi_regs.irq$_DFF_PN0_', 'D', None)
   Cones: changed ('u_core.u_spi_regs.read_data_hold[0]$_DFF_PN0_', 'D', None)
   ...
   Cones: 12 new registers, 213 gates copied

Synthesis maps 2,823 unchanged cones to other gates, among them the
engines' accumulators, so structure alone cannot find the change. The five
changed endpoints are those that the RTL change predicts. The cone sizes
after the copy:

.. list-table::
   :header-rows: 1

   * - registers
     - gates in each cone
     - gates not in an earlier cone
   * - ``range_set[0]`` to ``[3]``
     - 28, 28, 28, 26
     - 28, 27, 27, 25
   * - ``irq``
     - 11
     - 11
   * - ``read_data_hold[0]`` to ``[3]``
     - 39, 44, 36, 38
     - 38, 16, 8, 9
   * - ``reg_range[0]`` to ``[3]``
     - 10 each
     - 4, 3, 3, 3
   * - ``reg_range_irq_enable[0]`` to ``[3]``
     - 10 each
     - 3, 2, 2, 2
   * - reset pins of the new registers
     - 1 each
     - 2 in all

The estimate taken from this synthesis (doc/eco2.rst) is 237 cells added
and 551 nets rerouted, the goals of ``sic_chip_eco2``.

Attempts on the nets rerouted
-----------------------------

The stage copies the cones, removes the 36 cells of release 2.0 that drove
only the changed endpoints (35 gates and one hold delay cell), places the
225 new cells, joins the 12 new flops to six ``clk`` leaf nets with room,
stitches them into their chains and routes the 439 to 448 nets whose pins
changed. Release 2.0's three repair passes then added 3 hold buffers.

.. list-table::
   :header-rows: 1

   * - run
     - placement of the new cells
     - route
     - result
   * - D1
     - at the mean of their neighbours, legalized with every other cell locked
     - incremental, on the whole database
     - 0 markers; ``nets_rerouted`` 713 against 551: the router moved about
       230 neighbouring nets out of the way of the new wires
   * - D2
     - as D1
     - held: every unchanged net keeps release 2.0's wires as fixed shapes
     - does not converge, 483 markers after 10 iterations (378 shorts, 105
       spacing) where a new cell's pin lies under a held Metal2 wire; stopped
   * - D3
     - as D1
     - held, releasing the held nets that the markers name, in rounds
     - 604 markers naming 142 held nets after the short first round, 16
       naming 14 after the second; the held nets over the new cells are
       about 250, so the count would not fall much below D1's
   * - D4
     - on free sites with no wire of release 2.0 over them on Metal1, Via1
       or Metal2 within 80 um (191 of 225 cells)
     - held, releasing as D3
     - 23 markers naming 13 held nets after the first round, 1 after the
       second, 0 after the third; the antenna repair of the new wires then
       added 8 diodes, whose routes met held wires again, and each later round
       released one more net (467 nets routed after five rounds, 1 marker
       left)

D4's stage ran with 6 threads and the repair passes with 8, so it does not
repeat exactly what ``make`` builds at 8 threads.

Sign-off checks on D1's layout
------------------------------

``signoff run signoff/sic_chip_eco2.toml --only logic,layout,timing,goals
--out build/signoff/eco2_unheld`` passed 19 checks, among them equiv,
rtl, crossings, structure, frozen, placement, routing, antenna, slack,
clocks and electrical::

   PASS  equiv        6 of 6 items passed, 82 s
   PASS  frozen       7 of 7 items passed, 133 s
           note: placement: frozen.except allows 36 changes
           note: clock_tree: frozen.except allows 12 changes
   PASS  rtl          7 of 7 items passed, 183 s
   FAIL  goals        3 of 7 items passed, 0 s
           fail nets_rerouted: 713 (at most 551)

Power and ir did not run, because the configuration's workload named
release 2.0's run; it now names ``test=workload,cases=release_2_1``. Setup
slack was +0.287 ns and hold slack +0.090 ns, release 2.0's own figures,
with 228 cells added, 36 removed, none resized or moved.

The clock reports of D1's final layout (flow/scripts/clock_report.tcl,
extracted)::

   func   sinks  6417  insertion 3.146 ns (limit 3.500)  skew 0.486 ns (limit 0.600)
   func   registers 2.781 to 3.146 ns, mean 3.001; SRAM clocks 2.660 to 2.719 ns, mean 2.694, 0.307 ns ahead
   shift  sinks  7689  insertion 3.207 ns (limit 3.500)  skew 0.546 ns (limit 0.600)
   shift  registers 2.703 to 3.207 ns, mean 2.997; SRAM clocks 2.660 to 2.719 ns, mean 2.694, 0.303 ns ahead

Function group, run F1
----------------------

``signoff run signoff/sic_chip_eco2.toml --only function,faults -j 4 --out
build/signoff/eco2_function``, with gatesim on D1's final netlist, passed
all six checks::

   PASS  coverage     3 of 3 items passed, 266 s
   PASS  bench        17 of 17 items passed, 273 s
   PASS  gatesim      24 of 24 items passed, 1822 s
   PASS  mutants      2 of 2 items passed, 2787 s
   PASS  faults       3 of 3 items passed, 94 s

Coverage is 99.2% of lines and 99.2% of branches, and mutants are 26 of 30
(at least 26) and 18 of 20 in control logic (at least 14) with the three
extra benches, 24 of 30 by the bench's twelve runs alone, which is what a
release counts. The survivors are those of release 2.0 (tb/README.rst,
Faults out of reach). The three faults of the RANGE registers are each
caught by a run of the bench: the Q output left out of the event by
``saturation`` (RANGE reads 0003, expected 000b), the clear that wins over a
same-cycle event by ``range_race``, and RANGE_IRQ_ENABLE resetting to 1 by
``resets``.
