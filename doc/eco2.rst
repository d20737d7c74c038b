ECO 2
=====

Release 2.1 is release 2.0 with the three registers REVISION, RANGE and
RANGE_IRQ_ENABLE added (see the Registers section of :doc:`interface`). It
is made as an engineering change order, ECO 2, on release 2.0's routed
database. Release 2.0's RTL and scripts stay as they are, so ``make`` still
rebuilds release 2.0's database unchanged. The RTL change is eco/rtl.patch,
which ``make eco2-sources`` applies to a copy of the RTL in build/eco2/rtl,
and the testbench change is eco/tb.patch, applied to a copy of tb/ in
build/eco2/tb. The ECO's sign-off configuration is
signoff/sic_chip_eco2.toml, with the chip's limits and goals of its own.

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

The ECO stage works on release 2.0's routed database. It synthesizes the
patched RTL, copies the fan-in cones of the added and changed registers into
the database (register names match, gate and net names do not), and removes
the gates that no longer drive anything. The new cells are placed in free
sites with every unchanged cell locked. The new flops join ``clk`` leaf nets
that have room below the fanout limit of 8, or a new leaf buffer balanced
within the shift skew margin of about 0.05 ns, and the nearest scan chain.
The changed nets are routed incrementally with the other wiring held, and
the layout is then repaired, filled and written. The stage logs the size of
each copied cone.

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
