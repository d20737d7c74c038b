ECO 2
=====

ECO 2 was the first way to build release 2.1: release 2.0's routed database
with the three registers REVISION, RANGE and RANGE_IRQ_ENABLE added by an
engineering change order. Release 2.1 is now a new layout of release 2.0's
flow on the patched RTL, which also repairs three defects of the sample
ports (:doc:`release`), so ``make`` no longer runs the ECO. Its scripts stay
in eco/ outside the build and CI, and they run as this page describes at
commit d697274, where the RTL change was eco/rtl.patch (now
release_2_1/rtl.patch), the testbench change eco/tb.patch, the sources were
made by ``make eco2-sources`` in build/eco2, and the configuration was
signoff/sic_chip_eco2.toml (now eco/sic_chip_eco2.toml). ECO 2 was never
signed off. The records of its development runs are in runs/eco2.rst.

The change
----------

The RANGE events are formed in the CLK domain. In the cycle after the pass
sequencer takes a frame entry, its shadowed error registers hold the
entry's outputs, and the events are compared from them and registered once
(``range_set``) before the register file. The change therefore adds no
crossing and copies nothing of the subtraction datapath in ``sclk``.

.. list-table::
   :header-rows: 1

   * - module
     - registers added
     - registers whose next state changes
   * - ``pass_sequencer``
     - ``range_set[3:0]``
     - none
   * - ``spi_regs``
     - ``reg_range[3:0]``, ``reg_range_irq_enable[3:0]``
     - ``irq``, bits 3:0 of the held read value ``read_data_hold``

The RTL thus adds 12 flops and changes 5. RANGE_IRQ_ENABLE loads through a
plain enable rather than a clock gate of its own, so the change adds no cell
to the clock tree. Bits 15:4 of the held read value keep their function,
because the new addresses read 0 there as unmapped ones did.

The ECO stage works on release 2.0's routed database, which ``make``
rebuilds bit for bit (eco/release_2_0.sha256 holds the SHA-256 of the
database and GDS of run S1, and ``make eco2-start-check`` compares them).
It synthesizes the patched RTL with release 2.0's scripts and compares the
two netlists (eco/eco2_cones.py). It then copies the fan-in cones of the
added and changed registers into the database, with the registers under
their resynthesized names and the gates and nets under names that begin
with ``eco2_``, and removes the gates that no longer drive anything
(eco/eco2_stage.py). Each new cell goes to free sites near its neighbours
with no routed wire over it on Metal1, Via1 or Metal2 where such sites lie
within 80 um, since the router can reach a pin under such a wire only by
moving it, and every unchanged cell is locked. Each new flop joins the
nearest ``clk`` leaf net that has room below the fanout limit of 8, and
enters its scan chain just ahead of a flop of the same leaf net, taking over
that flop's scan input. The changed nets are routed, and release 2.0's
three post-route repair passes time the result on its extraction and repair
it. The held route (eco/eco2_hold_route.py) then puts release 2.0's wires
back on every net whose pins and cells did not change, holds them as fixed
shapes, and routes the others around them, in rounds: a round that ends
with router markers names the held nets in them or within 2 um of them,
and the next round routes those nets too, from release 2.0's layout. The
sixth round names the held nets within 10 um of its markers for a seventh
and last. Where markers still stay after it, the held route gives up and
the repaired database, whose router moved neighbouring nets as well,
becomes the ECO's routed layout; the log and
build/eco2/flow/hold/fallback.txt say so, and the goal on nets rerouted
judges the count. The final stage and the GDS of release 2.0 follow.
The stage logs the size of each copied cone in build/eco2/logs/cones.log.

ECO 2 estimate
--------------

The estimate is taken from the first synthesis of the patched RTL
(``make eco2-synth``), before the ECO runs, by eco/eco2_cones.py, which
prints it in build/eco2/logs/cones.log. That script compares every
endpoint of the two netlists (each input pin of a flop, clock gate, SRAM and
pad) first by the structure of its fan-in cone and then, where synthesis
mapped the cone to other gates, on 4,096 random patterns of the cone's
leaves. Synthesis maps 2,823 unchanged cones to other gates, and exactly 5
endpoints differ: ``irq`` and bits 3:0 of ``read_data_hold``. The cones of
those 5 and of the 12 new registers hold 213 gates, and 35 gates of release
2.0 drive only the changed endpoints.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - made of
     - goal of ``sic_chip_eco2``
   * - flops added
     - 12
     - ``range_set[3:0]``, ``reg_range[3:0]``, ``reg_range_irq_enable[3:0]``
     - none, each added flop is listed with its reason in the ``[frozen]`` table
   * - cells added
     - 237
     - 213 copied gates and 12 flops, and one repair cell (a hold or slew
       buffer, or an antenna diode) for each new flop
     - ``cells_added`` at most 237
   * - nets rerouted
     - 551
     - 225 nets driven by the copies, 182 nets of release 2.0 that the copies
       read, the 35 output and 49 input nets of the dead gates, and five
       for each new flop (its clock leaf, scan input, scan enable and two
       repair nets)
     - ``nets_rerouted`` at most 551

The estimate counts no net that the router moves only because it lies in the
way of a new wire, since the plan routes the changed nets with every other
wire held.

No cover of release 2.1 has run to sign-off yet. The rows F1 to F5 in the
section Release 2.1, functional change of :doc:`design_review` name the
covers of the change.
