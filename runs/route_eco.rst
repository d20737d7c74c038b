Route run B4: repair against the sign-off limits, and the post-route ECO
=======================================================================

Run B4 rebuilt the chip from synthesis with the pin-edge port budgets in
both modes, at 8 threads. Synthesis and placement repeated run 8 exactly
(placed setup +0.256 ns, utilization 49.1%), since neither the RTL nor the
placement scripts changed. The back end then ran scan, the clock tree,
repair in both modes, global routing, routing and a new post-route ECO
stage (flow/scripts/5_5_eco.tcl), and the GDS with a fill of the project's
own (flow/scripts/fill_tiles.py).

The RTL is frozen with this run, at commit 33f4236, which it used
unchanged. None of the misses below calls for an RTL change: they lie in
placement, the clock tree, synthesis settings and the kit's pad cells. At
freeze the routed cells take 1,165,512 um2, so 52% of the core needs a
side of 2,705.0 um, which the grid rounds up to the core as built
(2,721.60 um, die 3,447.36 um).

Causes found in run B3
----------------------

Sign-off holds every cell pin to the library's default slew and capacitance
limits (2.507 ns and 300 fF), but the cells' pins carry no limit of their
own, so the flow's timer saw none and repair left 164 pins over slew. Every
stage now sets design limits 20% below the library's before it repairs.

The flow's final report and the clock report timed the "extracted" layout
without any wire: ``extract_parasitics`` alone does not annotate the
timer, which reported::

    Found 70481 unannotated drivers.

Run B3's final slacks and its clock figures (2.341 ns insertion and
0.527 ns skew in func mode) therefore left out every wire and are void.
Both scripts now write the SPEF, read it back for each corner, and stop if
more than 200 drivers stay without parasitics (87 have no wire at all: pad
pins joined by abutment and unused SRAM outputs).

Hold repair used a margin of 0.03 ns, which left the coefficient SRAMs'
A_DIN pins up to 25 ps short after routing. The margin is now 0.1 ns after
the clock tree and 0.08 ns after global routing (0.05 ns in shift).

In scan shift, ``spi_miso`` is launched by the falling edge of ``clk`` and
settles 29.7 ns after the rising edge into 10 pF at the slow corner, which
the tester strobe 10 ns before the next edge could not meet (-0.934 ns).
The tester now strobes outputs 5 ns before the next edge.

What happened in this run
-------------------------

The incremental global route after the repair at global routing left one
overflow on Metal3::

    Metal3         1051740         55094            5.24%             1 /  0 /  1

The repair stage now routes every net again when the incremental route
overflows, which cleared it, but the new routes took setup from +0.017 ns
back to -0.493 ns on the engine-1 rounding path. Routing then finished
without a marker, and one round of antenna repair cleared 14 nets.

The first version of the ECO stage kept the routing of the untouched nets
and routed only the changed ones. The router could not read back its own
off-grid jogs at the SRAM and pad pins::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(527.52, 2735.88) end=(528, 2748.15), layer Metal2 on net net25

and, with those nets stripped too, its first pass ended with 510,274
markers. The stage now strips every signal wire and routes again from the
updated global route, which took 25 minutes and ended clean.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ns)
     - hold WNS slow / fast (ns)
     - other
   * - repair after the tree, placement estimate
     - 0.454
     - 0.107 / 0.100
     - 1,371 hold cells, 280 at SRAM inputs
   * - shift repair, placement estimate
     - 1.980 (shift)
     - 0.074 / 0.052 (shift)
     - 420 hold cells
   * - repair at global routing, after the full route
     - -0.493
     - -0.013 / -0.023
     - overflow 0
   * - routed, extracted (before the ECO)
     - 0.112
     - -0.006 / 0.002
     - 0 router markers
   * - ECO, extracted
     - -0.041
     - 0.021 / 0.040
     - 36 cells added, 22 resized, 0 markers, 0 antenna nets
   * - final
     -
     -
     - cell area 1,165,512 um2, utilization 51.4%

The figures in this table come from the flow's own timer (nominal
extraction, scan paths left out as in the repair stages). Sign-off on the
routed layout before the ECO found one hold miss (-7 ps, fast corner, on a
coefficient SRAM's A_DIN), 47 pins over slew and 42 over capacitance, and 6
clock pins at 160 ps slew at the typical corner. After the ECO it found
one setup miss of -0.063 ns (``dither_q[9]`` to ``rounded_i_q[33]`` in
engine 1), no hold miss, and 12 pins over slew and 28 over capacitance.

The remaining electrical misses are long two-pin nets whose driver and
flop stand on opposite sides of an SRAM row, for example::

    _105235_/Y output (sg13g2_xnor2_1) (1283, 2470)
    u_core.g_engine[0].engine.product_i_q[12]$_DFF_P_/D input (sg13g2_sdfrbpq_1) (1292, 2096)

The route goes round the SRAM, and the resizer, which estimates the
buffered net without that detour, reported 165 capacitance misses but
inserted only 4 buffers. Over all nets longer than 200 um the extraction
gives 0.151 fF/um, close to the flow's wire model, so the misses come
from the detours, not from the wire model.

Clock tree, extracted
---------------------

flow/scripts/clock_report.tcl on the final layout, now with the wires read
back:

.. list-table::
   :header-rows: 1

   * - mode
     - insertion (limit 3.5 ns)
     - skew (limit 0.6 ns)
     - registers
     - SRAM clocks
   * - func
     - 3.008 ns
     - 0.646 ns
     - 2.668 to 3.008 ns
     - 2.362 to 2.668 ns, 0.326 ns ahead on average
   * - shift
     - 3.886 ns
     - 1.524 ns
     - 2.668 to 3.886 ns
     - the same

In func mode the latest pins are the gain unit's ``power_high_store``
registers, 850 um from the tree buffer that drives them, and the earliest
is a coefficient SRAM. The SRAM clocks spread over 0.31 ns, because the
clock tune at global routing hangs them by the routed estimate. In shift
the MISO flop's falling-edge clock arrives last. None of these limits is
met yet.

Sign-off and what was not run
-----------------------------

The stages were made by their make targets in turn (``make back-droute``,
then ``make back-final gds route-picture`` and ``make signoff``), not by one
``make signoff`` from a clean checkout. A procedure added to the setup
script during the run, which no earlier stage calls, was moved to a file of
its own, and the content stamps of the stages already built were set back
by hand so that make did not redo them. The other stages are deterministic
at 8 threads, as the repeat of run 8's placement shows, but a clean rebuild
in one command has not been run.

``make signoff`` on this layout recorded runs/signoff.csv. Gate simulation
(24 of 24), equivalence, LVS (24 of 24), power and IR drop pass, and so do
the structure, crossings, placement, grid, antenna and constraint checks.
The parasitics check found every loaded net extracted, and DRC found no
counted marker with the own fill (1 h 50 min, most of it in the kit's
maximal deck); both failed only on their own pending rows from earlier
runs, which are now removed. The back-end deck's 760 markers of the
recommended rule Pad.fR (7 um of metal leaving a bond pad) lie where each
bond pad meets its I/O cell, whose pad-side metal is a 70 x 3 um strip on
Metal2 to TopMetal2, and sign-off does not count them inside the kit's
cells. The RTL check leaves 1,557 registers unproved,
because the sequencer's state is re-encoded one-hot by synthesis (3 bits
in the RTL, 7 in the netlist) and a few merged registers have no partner.
A trial synthesis with ``-nofsm`` was checked only on its placed database,
before scan stitching, where 7,586 registers differed, which points at the
scan inputs of that stage rather than at the setting. It decided nothing,
and the setting was not kept.

The run ended with::

    SIGNOFF FAIL sic_chip (not signed off): 21 passed; failed: rtl, drc, parasitics, clocks; open: mutants, routing, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The rtl and clocks misses had no pending row when the run started. Every
miss now stands in signoff/pending, so the same layout would give SIGNOFF
OPEN.

The project's own checks on this layout (``make own-checks``): utilization
51.37% (pass), no TopMetal2 pair closer than 5 um beside a wide line (the
closest is 6.6 um), grid current at most 79.8% of the technology LEF's DC
limit (Metal3), 12.0 mA on each of the four core supply pads with no limit
from the kit to judge it, no unknown control output after reset on the
elaborated RTL and on the netlist, and a scan shift of all-ones and
alternating patterns through all four chains on the final netlist (pass).
Icarus still cannot compile the RTL itself.
