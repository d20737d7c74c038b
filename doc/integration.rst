Integration guide
=================

``sic_chip`` cancels the modem's own transmit signal from four hydrophone
channels. Your board sends it one reference frame and one receive frame in
every sample period of 125 us on byte-wide ports clocked by ``sclk``, and it
returns one cancelled output frame per receive frame. The firmware sets it
up and watches it over an SPI register port. This guide gives what the board
and the firmware must provide. The exact behaviour at the ports and registers
is specified in :doc:`interface`, and the arithmetic in :doc:`processing`.

This guide is of release 2.1, which adds three registers to release 2.0
and repairs three behaviours of its sample ports (see Firmware on release
2.1 below), laid out anew with release 2.0's flow and finished by a clock
ECO (:doc:`release`). The project's sign-off run of release 2.1's layout
(run R2) gives SIGNOFF PASS, and no figure of the chip itself misses its
limit. At a release the sign-off command does not count the bench's extra
runs, and the bench's twelve short runs alone catch too few of the injected
design faults, so a release run would fail on that item; none has been made
for release 2.1. Every figure below is release 2.1's, from run R2, unless it
names another release, and the open items are listed at the end. Release
2.0 stops each tap engine's clock between pass sets (:doc:`power`), which
changes nothing at the pins, so the pinout of release 1.2 holds. The pad
list and the board timing sheet are written from run R2's layout.

Pinout
------

The chip comes in a 64-pin QFN. The leads are numbered counter-clockwise from
lead 1 at the top of the left side, and the pads bond to them in the same
order round the die. The two leftmost pads of the die's top edge bond to
leads 1 and 2, and the rightmost pad of its bottom edge to lead 33, so
``clk`` keeps lead 17 at the lower-left corner. :doc:`pads` gives every
lead with its pad cell and bond pad position, written from the final layout.

.. list-table::
   :header-rows: 1

   * - package side
     - leads
     - signals, in lead order
   * - left
     - 1 to 16
     - ``scan_en``, ``test_mode``, ``rx_frame``, ``rx_valid``,
       ``rx_data[7:5]``, VDD, VSS, IOVDD, IOVSS, ``rx_data[4:0]``
   * - bottom
     - 17 to 32
     - ``clk``, ``sclk``, ``rst_n``, ``ref_frame``, ``ref_valid``,
       ``ref_data[7:6]``, VDD, VSS, IOVDD, IOVSS, ``ref_data[5:1]``
   * - right
     - 33 to 48
     - ``ref_data[0]``, ``irq``, ``out_data[0:3]``, VDD, VSS, IOVDD, IOVSS,
       ``out_data[4:7]``, ``out_valid``, ``out_frame``
   * - top
     - 49 to 64
     - ``spi_cs_n``, ``spi_miso``, ``spi_mosi``, ``spi_sck``,
       ``scan_out[3:1]``, VDD, VSS, IOVDD, IOVSS, ``scan_out[0]``,
       ``scan_in[3:0]``

Tie ``test_mode``, ``scan_en`` and ``scan_in[3:0]`` low and leave
``scan_out[3:0]`` open. They serve production test only, and ``scan_out``
stays 0 in functional operation.

Supplies and power-up
---------------------

Each side of the package has one core supply pair and one I/O supply pair.
Connect all sixteen supply leads.

.. list-table::
   :header-rows: 1

   * - supply
     - nominal
     - timed range
     - leads
   * - VDD, core
     - 1.2 V
     - 1.08 V to 1.32 V
     - 8, 24, 39, 56
   * - VSS, core ground
     - 0 V
     -
     - 9, 25, 40, 57
   * - IOVDD, pads
     - 3.3 V
     - 3.0 V to 3.6 V
     - 10, 26, 41, 58
   * - IOVSS, pad ground
     - 0 V
     -
     - 11, 27, 42, 59

The timed range spans the slow corner (125 C) and the fast corner (-40 C)
of the sign-off timing. No order between the core and I/O
supplies has been specified or checked for this chip. The chip has no
power-on reset, so keep ``rst_n`` low while the supplies ramp, and release
it only once both supplies are in range and ``clk`` and ``sclk`` have run for
the reset length given below.

Clocks
------

The three clocks are asynchronous to each other, so you can take them from
separate sources. The sample rate is set by the receive frames, not by
``clk``.

.. list-table::
   :header-rows: 1

   * - clock
     - lead
     - frequency
     - setup uncertainty in the timing
     - drives
   * - ``clk``
     - 17
     - 102.4 MHz (25 MHz in scan shift)
     - 0.293 ns (1.2 ns in shift)
     - tap engines, error and gain unit, sequencer, register file
   * - ``sclk``
     - 18
     - 25.6 MHz
     - 1.172 ns
     - receive, reference and output ports
   * - ``spi_sck``
     - 52
     - up to 10 MHz, SPI mode 0
     - 3.0 ns
     - SPI shifter

Hold uncertainty is 50 ps on every clock. ``spi_sck`` idles low and runs
only during transactions. A pass set takes at most 8,400 ``clk`` cycles
(82 us), so a receive frame that follows the previous one sooner than that
finds no prediction ready and leaves uncancelled. ``sclk`` may stop only
while at most three pass sets are still to finish, for example from one
pass set (8,400 ``clk`` cycles) after the last output frame. Otherwise
reset the SCLK domain with RESET bit 1 once ``sclk`` runs again.

Resets
------

``rst_n`` clears the whole chip. It is asserted asynchronously and released
through a synchronizer in each clock domain. The firmware can also reset the
processing or the sample ports alone through the RESET register, and the
hardware then holds that reset for as long as it needs. The SPI shifter has
no reset of its own and is cleared whenever ``spi_cs_n`` is high.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
     - ready again
   * - ``rst_n`` low
     - everything, including the register file
     - 8 ``sclk`` cycles (313 ns) with ``clk`` and ``sclk`` running
     - sample ports from the fourth ``sclk`` cycle after ``rst_n`` rises
   * - RESET bit 0
     - processing in ``clk`` (coefficients, history, reference power,
       counters) and both FIFOs
     - held by the hardware until each side of both FIFOs has been in reset
       for 3 cycles of its own clock
     - when RESET reads 0
   * - RESET bit 1
     - sample ports in ``sclk``, frame number, both FIFOs, keeping the
       coefficients
     - held by the hardware, as for bit 0
     - when RESET reads 0, and the sample ports from the fourth ``sclk``
       cycle after RESET returns to 0
   * - ``spi_cs_n`` high
     - SPI shifter
     - 100 ns between transactions
     - at the fall of ``spi_cs_n``

After ``rst_n`` or RESET bit 0 the chip clears its coefficient and history
memories. A frame entry that waits is taken at the 1,027th ``clk`` edge after
``rst_n`` rises, or 1,025 edges after the processing side of a RESET-bit
reset is released, about 10.0 us. Frames that arrive meanwhile wait in the
frame FIFO, so you need not delay the first frame. A RESET bit finishes
only while both ``clk`` and ``sclk`` run. Bytes on ``rx_*`` and ``ref_*`` are
ignored while the sample ports are in reset, and no output frame is sent.

Start-up over SPI
-----------------

Keep ``clk`` running whenever you use the SPI port, and hold ``spi_cs_n``
high while ``rst_n`` rises. Every transaction begins with ``spi_cs_n``
falling at least 50 ns before the first rising edge of ``spi_sck`` and ends with it rising at least 50 ns after
the last falling edge. The first byte is the command, with bit 7 set for a
read and the register address in bits 6 to 0. A write sends two data bytes,
most significant first, and takes effect within 6 ``clk`` cycles of its 24th
rising edge. A read sends a dummy byte and returns the data in the third and
fourth bytes on ``spi_miso``.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - reset value
     - use
   * - 0x00
     - ID
     - 0x51C2
     - read to check the port
   * - 0x01
     - STEP
     - 0x4000 (mu = 0.5)
     - step size mu, 15 fraction bits
   * - 0x02
     - GAIN_FLOOR
     - 0x0002
     - least tap gain, bits 10:0 (a write of 0 stores 1)
   * - 0x03
     - DITHER_THRESHOLD
     - 0x0010
     - least coefficient magnitude that gets dithered rounding
   * - 0x04
     - FREEZE
     - 0x0000
     - bit c holds the coefficients of channel c
   * - 0x05
     - STATUS
     - 0x0000
     - sticky events LATE, MISSING, DOUBLED, ABORT, OVERRUN (bits 0 to 4),
       write 1 to clear
   * - 0x06
     - IRQ_ENABLE
     - 0x001F
     - bit i puts STATUS bit i on ``irq``
   * - 0x07
     - RESET
     - 0x0000
     - bit 0 resets the processing, bit 1 the sample ports
   * - 0x08
     - PASS_COUNT
     - 0x0000
     - pass sets since the last processing reset
   * - 0x09
     - TAP_COUNT
     - 0x0000
     - tap updates of the last pass set, 16,384

The sequence below takes the chip from reset to cancelling. The reset values
suit a start from silence, so steps 3 to 6 are needed only where you want
other values.

.. list-table::
   :header-rows: 1

   * - step
     - action, bytes on ``spi_mosi``
     - what it does
   * - 1
     - ``rst_n`` low, then high
     - clears the chip as above
   * - 2
     - 0x80 0x00 0x00 0x00
     - reads ID, which returns 0x51 0xC2 in the last two bytes
   * - 3
     - 0x01 0x60 0x00
     - sets STEP to 0x6000 (mu = 0.75, the value of the bench's workload run)
   * - 4
     - 0x02 0x00 0x02
     - sets GAIN_FLOOR (here to its reset value, 2)
   * - 5
     - 0x04 0x00 0x00
     - lets every channel adapt (FREEZE at 0)
   * - 6
     - 0x06 0x00 0x1F
     - enables every STATUS event onto ``irq``
   * - 7
     - 0x05 0x00 0x1F
     - clears any STATUS events
   * - 8
     - reference and receive frames
     - the first output frame equals its input, and adaptation starts with
       the second
   * - 9
     - 0x89 0x00 0x00 0x00
     - reads TAP_COUNT, 0x40 0x00 (16,384) after every complete pass set

STEP, GAIN_FLOOR, DITHER_THRESHOLD and FREEZE are taken when a pass set
starts, so a write made while one runs takes effect from the next. A frozen
channel keeps forming its prediction, so its output stays cancelled with the
coefficients it had. ``irq`` is a level from a ``clk`` register, asynchronous
to your board. When it rises, read STATUS (0x85 0x00 0x00 0x00) and write the
value that you read back to STATUS (0x05 and the two bytes) to clear the
events that you have handled. An event that arrives in the cycle of the clear
stays set.

Firmware on release 2.1
-----------------------

Release 2.1 also repairs three behaviours of the sample ports that release
2.0 keeps. If you use a release 2.0 part, read Sample ports of release 2.0
in :doc:`interface`. If its frames stay uncancelled after a reset, with LATE
set in every period, reset it again.

Release 2.1 adds three registers at addresses that release 2.0 leaves
unmapped, and changes nothing at any address that release 2.0 uses, so
firmware written for release 2.0 runs on it unchanged. ID at 0x00 reads
0x51C2 in both releases. To tell them apart, read REVISION (0x8A 0x00 0x00
0x00), which returns 0x0001 in release 2.1 and 0 in release 2.0.

.. list-table:: Registers of release 2.1
   :header-rows: 1

   * - address
     - name
     - reset value
     - use
   * - 0x0A
     - REVISION
     - 0x0001
     - register map revision, read only
   * - 0x0B
     - RANGE
     - 0x0000
     - bit c is set when an output of channel c reaches full scale, write 1
       to clear
   * - 0x0C
     - RANGE_IRQ_ENABLE
     - 0x0000
     - bit c puts RANGE bit c on ``irq``

An output at full scale is an eI or eQ of 32,767 or -32,768. It means that
the subtraction clipped, or that a received sample sat at the rail with no
prediction subtracted (the first frame after a reset, or a late frame), so
either the filter has diverged or the cancellation is too weak for the
output range. A received sample at the rail under a working prediction is
not reported, so take the converter's overload from the converter itself.
:doc:`interface` gives the exact rule and the timing of the bits.

.. list-table::
   :header-rows: 1

   * - step
     - action, bytes on ``spi_mosi``
     - what it does
   * - 1
     - 0x0C 0x00 0x0F
     - enables the RANGE bits of all four channels onto ``irq``
   * - 2
     - 0x8B 0x00 0x00 0x00, after ``irq`` rises
     - reads RANGE (and read STATUS as before, since either can raise
       ``irq``)
   * - 3
     - 0x0B and the two bytes read
     - clears the RANGE bits that you have handled

RANGE keeps its bits until you clear them, and an event in the cycle of the
clear stays set, as in STATUS. Only ``rst_n`` clears RANGE and
RANGE_IRQ_ENABLE, so both keep their values through a reset by the RESET
register. You can also leave RANGE_IRQ_ENABLE at 0 and read RANGE once per
frame or per block of frames.

Firmware written for release 2.0 never writes 0x0C, so RANGE_IRQ_ENABLE
stays 0 and no RANGE bit reaches ``irq``. That holds even for firmware that
writes 0xFFFF to IRQ_ENABLE, which reads back 0x001F in both releases, and a
clear of STATUS with 0x001F still brings ``irq`` to 0.

Sample frames
-------------

Bytes are sampled on the rising edge of ``sclk`` whenever the port's valid
signal is 1, and the frame signal marks the first byte of a frame. Values go
most significant byte first.

.. list-table::
   :header-rows: 1

   * - frame
     - port
     - bytes
     - contents and rules
   * - receive
     - ``rx_*``
     - 16
     - dI and dQ (16 bit) of channels 0 to 3. A frame completes within 64
       ``sclk`` cycles of its first byte, and frames start at least 20
       ``sclk`` cycles apart.
   * - reference
     - ``ref_*``
     - 3
     - xI and xQ (12 bit), complete before the last byte of the period's
       receive frame
   * - output
     - ``out_*``
     - 16
     - eI, eQ of channels 0 to 3 in the receive layout, on 16 consecutive
       ``sclk`` cycles

The first output byte is launched at the third ``sclk`` edge after the edge
that captures the last received byte, within the limit of 8. The bench's
workload run measured 3 cycles, on the RTL and on the final netlist of run
R2. A missing or doubled
reference frame, a broken-off frame and a late prediction each set a STATUS
bit. :doc:`interface` gives the frame rules in full.

Board timing
------------

The timing of the chip assumes the board drivers and loads below at every
port, and the budgets are taken at the pads. The setup, hold and
clock-to-output that the layout of run R2 achieves at each pad, at both
corners, are in :doc:`board_timing`, where every margin is positive.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - reference edge
     - budget
   * - every input
     - both
     - \-
     - driven by a driver as strong as ``sg13g2_buf_4``
   * - every output
     - both
     - \-
     - 10 pF load
   * - ``rx_*``
     - functional
     - ``sclk`` rising
     - valid from 2 ns to 18 ns after the edge
   * - ``ref_*``
     - functional
     - ``sclk`` rising
     - valid from 2 ns to 16 ns after the edge
   * - ``out_*``
     - functional
     - ``sclk`` rising
     - changes after the edge, valid 21 ns before the next one
   * - ``spi_cs_n``, ``spi_mosi``
     - functional
     - ``spi_sck`` rising
     - valid from 0 ns to 45 ns after the edge
   * - ``spi_miso``
     - functional
     - ``spi_sck`` rising
     - changes after the falling edge, valid 35 ns before the next rising
       edge
   * - ``rst_n``, ``irq``
     - functional
     - none
     - asynchronous, delay inside the chip bounded to 9.77 ns
   * - ``scan_in*``, ``rx_*``, ``ref_*``, ``spi_cs_n``, ``spi_mosi``
     - scan shift, tester
     - ``clk`` rising, 25 MHz
     - driven from 2 ns to 10 ns after the edge
   * - ``scan_out*``, ``out_*``, ``spi_miso``, ``irq``
     - scan shift, tester
     - ``clk`` rising, 25 MHz
     - strobed 5 ns before the next edge

The 10 pF board load lies beyond the output pads' Liberty limit of 2.1 pF but
inside their tables, which reach 15 pF. A heavier load is outside the timing
models. In scan shift ``spi_miso`` is launched by the falling edge of
``clk`` and settles about 30 ns after the rising edge into 10 pF at the slow
corner, so the tester strobe stands late in the cycle.

Power and IR drop
-----------------

Power comes from the sign-off power check on the final netlist of run R2 with
its extracted parasitics, at the typical corner (1.20 V, 25 C) in functional
mode. Its activity comes from the bench's workload run. After a reset and a
write of STEP, nine sample periods of 125 us carry a QPSK transmit reference
and a multipath echo of it on every channel (direct path gain 0.8), with
``clk`` at 102.4 MHz, ``sclk`` at 25.6 MHz, SPI reads of the two counters
in eight of the periods and a read of RANGE at the end, 1.16 ms in all.
Each engine's clock is stopped between pass sets, about a third of the run
(:doc:`power`). The IR drop is the static drop at that power.

.. list-table::
   :header-rows: 1

   * - figure
     - run R2
     - limit
     - source
   * - total power
     - 36.7 mW (release 2.0: 37.2 mW, release 1.2: 57.6 mW)
     - 49 mW
     - sign-off power
   * - clock network
     - 16.2 mW
     -
     - sign-off power
   * - registers
     - 13.2 mW
     -
     - sign-off power
   * - SRAMs
     - 6.2 mW
     -
     - sign-off power
   * - other logic and pads
     - 1.1 mW
     -
     - sign-off power
   * - static IR drop, VDD
     - 0.14% (1.7 mV)
     - 3%
     - sign-off ir
   * - static IR drop, VSS
     - 0.13% (1.6 mV)
     - 3%
     - sign-off ir
   * - current of the worst core supply pad
     - 8.7 mA, 13.8% of its Metal4 rail's DC limit
     - technology DC limits
     - own current check
   * - grid current density
     - 31.5% of the limit on Metal3 and on Metal5, the worst layers
     - technology DC limits
     - own current check

The power is one total over every cell, SRAM and pad, and the report does
not split it between the core and I/O supplies. Only the typical corner was
run for power. Every edge of the die has one core supply pair with straps
of its own to the core ring, and each core supply pad carries 20.9% to
28.5% of its net's current.

Known misses
------------

No figure of the chip misses its limit on run R2: setup and hold are met in
both modes at every corner (worst setup +0.339 ns, worst hold +0.081 ns),
and so are the clock checks, slew, capacitance and fanout, DRC and LVS.

The bench catches 27 of 30 design faults injected into the RTL (at least
26) and 18 of 20 injected into its control logic (at least 14) in run R2,
with its five extra benches counted: the long-history run, which replays
2,080 sample periods so that the second tap engine's half of the reference
history holds nonzero samples, the gated edge bench, which counts the
engine clock's edges, and the entry reset, reset phase and release skew
benches, which apply RESET-register resets at many offsets around frame
entries and output frames. The project's sign-off does not count extra
benches at a release, and the twelve runs of the bench alone catch 25 of 30
and 17 of 20, so a release run would fail on the first item
(:doc:`release`). The extra benches were not run on the netlists. Four of
the five faults that stay uncaught change bits that no input can bring to a
pin, and one needs a reference of a few LSB over many periods
(tb/README.rst).

Hand-off files
--------------

``make handoff`` copies the files below from release 2.1's layout, run R2
in build/r21/clock_eco, into build/handoff, with a manifest that gives each
file's generator, the commit checked out when the package was made, and its
SHA-256. An earlier release's package is built from its own commit.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - final.gds
     - layout with seal ring and fill
   * - sic_chip.v, sic_chip_pwr.v
     - flat netlist, without and with supply pins
   * - sic_chip.lef
     - abstract
   * - sic_chip_slow.lib, sic_chip_typ.lib, sic_chip_fast.lib
     - timing models in functional mode, at 1.08 V 125 C, 1.20 V 25 C and
       1.32 V -40 C
   * - sic_chip_slow.spef, sic_chip_typ.spef, sic_chip_fast.spef
     - parasitics
   * - sic_chip_func.sdc, sic_chip_shift.sdc
     - constraints of both modes
   * - pads.rst, board_timing.rst
     - the pad list and the board timing sheet
   * - manifest.csv
     - file, generator, make target, source, commit, SHA-256 and size

The three SPEF files hold one nominal extraction, with the wire
capacitance scaled by 1.12 in the slow file and by 0.88 in the fast file,
as sign-off reads them. The SRAM has no -40 C model, so its -55 C model stands in at the
fast corner.
