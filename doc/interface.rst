Interface
=========

This page gives everything that you see at the pins of ``sic_chip``: the
ports, the frame formats of the sample ports, the SPI transactions, the
registers, the resets and the test modes. The arithmetic behind the outputs
is in :doc:`processing`.

The page specifies release 2.0 and release 2.1. Release 2.1 adds the
registers REVISION, RANGE and RANGE_IRQ_ENABLE at addresses that release 2.0
leaves unmapped. Text that holds for release 2.1 alone says so. Release 2.0
also differs in three behaviours of the sample ports, which the section
Sample ports of release 2.0 gives in full. Everything else on this
page holds for both releases.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``clk``
     - in
     - \-
     - processing clock, 102.4 MHz (25 MHz in scan shift)
   * - ``sclk``
     - in
     - \-
     - sample-port clock, 25.6 MHz
   * - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - ``rx_data[7:0]``, ``rx_valid``, ``rx_frame``
     - in
     - ``sclk``
     - receive frames (hydrophone samples d)
   * - ``ref_data[7:0]``, ``ref_valid``, ``ref_frame``
     - in
     - ``sclk``
     - reference frames (transmit samples x)
   * - ``out_data[7:0]``, ``out_valid``, ``out_frame``
     - out
     - ``sclk``
     - cancelled output frames
   * - ``irq``
     - out
     - async
     - interrupt, active high level
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - ``spi_sck``
     - SPI register port, mode 0, up to 10 MHz
   * - ``spi_miso``
     - out
     - ``spi_sck``
     - SPI read data
   * - ``test_mode``
     - in
     - static
     - 1 in every test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - ``clk``
     - scan shift enable
   * - ``scan_in[3:0]``
     - in
     - ``clk``
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - ``clk``
     - scan chain outputs

Every input is sampled on the rising edge of its clock. Every output of the
sample ports changes after the rising edge of ``sclk``. ``spi_miso`` changes
after the falling edge of ``spi_sck``. In functional operation ``test_mode``
and ``scan_en`` must be 0 and ``scan_in`` is ignored. ``scan_out`` is 0 in
functional operation.

Sample-port frames
------------------

A byte is transferred in every ``sclk`` cycle in which its port's valid
signal is 1. The frame signal is 1 with the first byte of a frame and 0 with
the others. The frame signal is ignored while valid is 0. Values are sent
most significant byte first.

.. list-table:: Receive frame (16 bytes on ``rx_*``)
   :header-rows: 1

   * - bytes
     - contents
   * - 0, 1
     - dI of channel 0
   * - 2, 3
     - dQ of channel 0
   * - 4 to 7
     - dI, dQ of channel 1
   * - 8 to 11
     - dI, dQ of channel 2
   * - 12 to 15
     - dI, dQ of channel 3

.. list-table:: Reference frame (3 bytes on ``ref_*``)
   :header-rows: 1

   * - byte
     - contents
   * - 0
     - xI[11:4]
   * - 1
     - xI[3:0], xQ[11:8]
   * - 2
     - xQ[7:0]

The output frame has the layout of the receive frame, with e in place of d.
Its 16 bytes leave on 16 consecutive ``sclk`` cycles with ``out_valid`` at 1,
and ``out_frame`` is 1 with the first. Between frames ``out_valid``,
``out_frame`` and ``out_data`` are 0. The first output byte is launched at
the third ``sclk`` edge after the edge that captures the last byte of the
receive frame (at most 8).

The receive frames set the sample rate. In every sample period the host
sends one reference frame and one receive frame, and the reference frame must
be complete before the last byte of the receive frame. The 16 bytes of a
receive frame must arrive within 64 ``sclk`` cycles of its first byte, and
receive frames must start at least 20 ``sclk`` cycles apart. The 20-cycle
rule holds between frames that complete. A frame may break off another in
any cycle. Gaps in ``rx_valid`` and ``ref_valid`` are allowed inside these
bounds.

Frame rules
-----------

The SCLK side numbers the receive frames with a two-bit frame number F,
which is zero after an SCLK-domain reset and counts up by one with every
complete receive frame. Frame F is handled at its choice edge, the second
``sclk`` edge after the edge that captures its last byte:

1. The reference sample of the period is the last reference frame that
   completed since the end of the previous receive frame. If none completed,
   x is zero and the frame is marked missing. If more than one completed, the
   last is kept and the frame is marked doubled.
2. The prediction is chosen. A frame takes the primed prediction (zero,
   marked primed, and not late) when the prediction FIFO's SCLK side is in
   reset at its choice edge, or has been in reset at any time since the
   previous frame's choice edge. Otherwise, if a prediction is kept for the
   frame, the frame takes it. Otherwise the frame is late and takes zero.

   A frame whose last byte is captured one or two edges before the first
   ``sclk`` edge at which the FIFOs' SCLK sides are held in reset (see Frame
   entries during a FIFO reset) therefore takes the primed prediction. Its
   output is d, it is not late, and its step is zero.

   A prediction may serve only the frame that directly follows the frame of
   its entry. The SCLK side counts the entries that it has written and whose
   predictions have not yet come back, and notes whether its latest entry was
   written or dropped on a full frame FIFO. Predictions come back in the order
   of the entries. A prediction that reaches the head of the FIFO is kept for
   the next frame only if it belongs to the latest entry (the count is 1),
   that entry was written, and the prediction carries the tag of the next
   frame to complete. Every other prediction is dropped as soon as it
   arrives, so a late prediction never serves a later frame, however many
   frames arrive during one pass set. After a dropped entry no earlier
   prediction serves the next frame, so that frame is late. A prediction kept
   for a frame that takes the primed prediction is dropped. The count is
   cleared by every reset of the FIFOs.

3. The output frame is formed and sent (see :doc:`processing`).
4. The frame entry is written into the frame FIFO: the four errors, x, F and
   the flags late, primed, missing, doubled, abort and overrun. If the frame
   FIFO is full, the entry is dropped and the overrun flag is carried by the
   next entry that is written.

A frame is broken off when a byte with its frame signal at 1 arrives before
the frame is complete. The broken frame is discarded (a receive frame gives
no output and no entry, and F does not count), the new frame starts with that
byte, and the abort flag is carried by the next entry that is written. The
flag waits from the second ``sclk`` edge after the edge that captures the
byte that breaks the frame. A break captured at the edge of an entry write,
or one or two edges before it, is therefore carried by the entry after that
one. A valid byte with the frame signal at 0 outside a frame is ignored.

The CLK side takes one entry at a time and runs its pass set (see
:doc:`processing`). The step of every channel is zero for a late or primed
entry. The pass set's predictions go to the prediction FIFO with the tag
F + 1 of its entry. When the CLK side takes an entry, the entry's late,
missing, doubled, abort and overrun flags set the matching STATUS bits. The
primed flag sets none.

Both FIFOs are four entries deep. A pass set starts only after the previous
one has finished, so entries wait in the frame FIFO when frames arrive closer
than a pass set. The prediction FIFO cannot fill while ``sclk`` runs,
because the SCLK side drops every prediction but the one that it expects.
``sclk`` may stop only while at most three pass sets are still to finish, for
example from one pass set (8,400 ``clk`` cycles) after the last output frame.
Otherwise reset the SCLK domain with RESET bit 1 once ``sclk`` runs again.

SPI transactions
----------------

The port works in SPI mode 0: ``spi_mosi`` is sampled on the rising edge of
``spi_sck``, ``spi_miso`` changes on the falling edge, and the clock idles
low. Every transaction starts with ``spi_cs_n`` falling, at least 50 ns
before the first rising edge, and ends with ``spi_cs_n`` rising, at least
50 ns after the last falling edge. ``spi_cs_n`` must stay high for at least
100 ns between transactions. Bits go most significant first. The first byte
is the command: bit 7 is 1 for a read and 0 for a write, and bits 6 to 0 are
the register address. Keep ``clk`` running whenever you use the SPI port.
``spi_cs_n`` must be high when ``rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - transaction
     - bytes on ``spi_mosi``
     - bytes on ``spi_miso``
   * - write
     - command, data[15:8], data[7:0]
     - 0, 0, 0
   * - read
     - command, dummy, any, any
     - 0, 0, data[15:8], data[7:0]

A write is complete at the 24th rising edge of ``spi_sck``. A transaction
that ends before that edge writes nothing, and bits after the 24th are
ignored. The written value reaches the register within 6 CLK cycles of the
24th edge. A read samples the register in a CLK cycle between the 8th rising
edge and the 16th falling edge of ``spi_sck``. The dummy byte gives the
request time to cross into the CLK domain and the data time to come back.
``spi_miso`` is 0 whenever ``spi_cs_n`` is high. Writes and reads to an
address that is not in the map are ignored and read as 0.

The SPI shifter is cleared while ``spi_cs_n`` is high and while ``rst_n`` holds
the register file in reset. It has no synchronizer on ``spi_sck``, so the first
transaction after ``rst_n`` is framed correctly. A completed
write crosses to the CLK domain as a toggle with its address and data held,
and neither is cleared by ``spi_cs_n``. A write that completes while the
register file is in reset (``rst_n`` low, or its synchronizer not yet
released) is ignored.

Registers
---------

Registers are 16 bits wide. Unused bits read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ID
     - R
     - 0x51C2
     - design identifier
   * - 0x01
     - STEP
     - RW
     - 0x4000
     - mu with 15 fraction bits (0 to 1.99997)
   * - 0x02
     - GAIN_FLOOR
     - RW
     - 0x0002
     - bits 10:0, least tap gain; a write of 0 stores 1
   * - 0x03
     - DITHER_THRESHOLD
     - RW
     - 0x0010
     - bits 14:0, least coefficient magnitude of a dithered pair
   * - 0x04
     - FREEZE
     - RW
     - 0x0000
     - bit c freezes the coefficients of channel c
   * - 0x05
     - STATUS
     - R, W1C
     - 0x0000
     - sticky events, bits below
   * - 0x06
     - IRQ_ENABLE
     - RW
     - 0x001F
     - bit i enables STATUS bit i onto ``irq``
   * - 0x07
     - RESET
     - RW
     - 0x0000
     - bit 0 resets the CLK domain, bit 1 the SCLK domain
   * - 0x08
     - PASS_COUNT
     - R
     - 0x0000
     - pass sets completed since the last CLK-domain reset, modulo 2\ :sup:`16`
   * - 0x09
     - TAP_COUNT
     - R
     - 0x0000
     - tap updates of the last completed pass set (16,384 with every channel)
   * - 0x0A
     - REVISION
     - R
     - 0x0001
     - release 2.1 only: register map revision (writes are ignored)
   * - 0x0B
     - RANGE
     - R, W1C
     - 0x0000
     - release 2.1 only: bits 3:0, sticky outputs at full scale, bit c for channel c
   * - 0x0C
     - RANGE_IRQ_ENABLE
     - RW
     - 0x0000
     - release 2.1 only: bits 3:0, bit c enables RANGE bit c onto ``irq``

In release 2.0 the addresses 0x0A to 0x0C are not in the map, so they read 0
and ignore writes, as every unmapped address does. In release 2.1 the map
ends at 0x0C.

.. list-table:: STATUS bits
   :header-rows: 1

   * - bit
     - name
     - set when the CLK side takes an entry that
   * - 0
     - LATE
     - had no prediction
   * - 1
     - MISSING
     - had no reference frame
   * - 2
     - DOUBLED
     - had more than one reference frame
   * - 3
     - ABORT
     - followed a broken-off receive or reference frame
   * - 4
     - OVERRUN
     - followed an entry that was dropped on a full frame FIFO

RANGE bit c is set when the CLK side takes an entry in which eI or eQ of
channel c is at full scale (see Outputs at full scale below). Bits 15:4 of
RANGE and RANGE_IRQ_ENABLE read 0 and ignore writes. RANGE and
RANGE_IRQ_ENABLE belong to the register file, so only ``rst_n`` clears them.

``irq`` is 1 while any STATUS bit that IRQ_ENABLE enables is 1. In release
2.1 it is also 1 while any RANGE bit that RANGE_IRQ_ENABLE enables is 1. It
comes from a CLK-domain register that follows both terms one CLK edge
later, so ``irq`` rises at the edge after an enabled bit is set or a set bit
is enabled, and falls at the edge after the last such bit is cleared or
disabled.

Writing 1 to a STATUS bit or a RANGE bit clears it. When a write that clears
a bit lands in the same CLK cycle as a new event of that bit, the bit stays
set, so no event is lost. Reads have no side effects.

STEP, GAIN_FLOOR, DITHER_THRESHOLD and FREEZE are captured when a pass set
takes its entry. A write that lands while a pass set runs therefore takes
effect from the next pass set, and a pass set never sees a mix of old and new
values. A frozen channel still forms its prediction, so its output stays
cancelled with the frozen coefficients.

A tap update is one tap of one channel processed in a pass, frozen or not.
TAP_COUNT reads 16,384 after every complete pass set.

Event timing
~~~~~~~~~~~~

Let edge t be the CLK edge at which the pass sequencer takes a frame entry.
At that edge it leaves idle and copies the entry's errors and flags, and
it pops the entry from the frame FIFO at the next edge. The entry's events
then appear as below.

.. list-table::
   :header-rows: 1

   * - CLK edge
     - both releases
     - release 2.1
   * - t + 1
     - the STATUS bits of the entry's flags are 1
     - the entry's RANGE events are registered
   * - t + 2
     - ``irq`` is 1 if one of those STATUS bits is enabled
     - the RANGE bits are 1
   * - t + 3
     -
     - ``irq`` is 1 if one of those RANGE bits is enabled

A write acts at the one CLK edge at which the register file applies it (see
SPI transactions above for its delay). A clear of STATUS that
acts at edge t + 1 leaves the entry's STATUS bits set, and a clear of RANGE
that acts at edge t + 2 leaves its RANGE bits set. RANGE therefore behaves
as STATUS does, one CLK cycle later. A read samples the register file at one
CLK edge, in the window given in SPI transactions above. It returns the
entry's STATUS bits when that edge is t + 2 or later, and its RANGE bits
when that edge is t + 3 or later.

Outputs at full scale
~~~~~~~~~~~~~~~~~~~~~

In release 2.1 an output is at full scale when its value is 32,767 (0x7FFF)
or -32,768 (0x8000). Only the value counts, not how it came about, so the
output is at full scale in each of these cases:

- the difference d - y lies outside the 16-bit range and saturates
- the difference lands on 32,767 or -32,768 without saturating
- d sits at a rail and no prediction is subtracted, as for the primed frame
  after a reset and for a late frame (y = 0)

A received sample at a rail under a nonzero prediction whose difference lies
inside the range gives an output inside the range, and sets no bit. With
d = 32,767, a prediction of 5 gives 32,762 and no event, while a prediction
of -5 saturates the difference and sets the bit. The modem's converter
reports its own overload, so clipping of the received sample itself is not
reported.

The events are formed on the CLK side from the errors of the entry, which
are the values of that frame's output. The outputs of a frame whose entry
is dropped on a full frame FIFO (the next entry carries OVERRUN) or lost in
a FIFO reset (see Resets) set no RANGE bit.

Release 2.0 firmware on release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At every address that release 2.0 maps, release 2.1 behaves as release 2.0.
ID still reads 0x51C2, STATUS and IRQ_ENABLE keep their bits and reset
values, and IRQ_ENABLE still ignores bits 15:5, so a write of 0xFFFF reads
back 0x001F. RANGE_IRQ_ENABLE resets to 0, and firmware that never writes
0x0C gets no new interrupt. An output at full scale then sets a RANGE bit
but never drives ``irq``, and a clear of STATUS with 0x001F brings ``irq``
to 0 as it does in release 2.0. Only reads of 0x0A to 0x0C differ, so
REVISION (0 in release 2.0, 0x0001 in release 2.1) tells the releases
apart.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - least length
   * - ``rst_n`` low
     - every register of the chip, both FIFOs, the SPI write toggle
     - nothing
     - 8 ``sclk`` cycles (313 ns) with ``clk`` and ``sclk`` running
   * - RESET bit 0
     - CLK domain: coefficients and history (cleared again), reference power,
       sums, LFSRs, the running pass set, PASS_COUNT, TAP_COUNT, both FIFOs
     - register file, SCLK domain apart from its FIFO sides
     - held by hardware
   * - RESET bit 1
     - SCLK domain: the sample ports, frame number, output frame, both FIFOs
     - register file, CLK domain apart from its FIFO sides
     - held by hardware

``rst_n`` is asserted asynchronously and released through a reset
synchronizer in each clock domain. A RESET bit, once written to 1, stays 1
until both sides of both FIFOs have been in reset for at least 3 cycles of
their own clock, and then clears itself. The CLK sides have left reset by
then, and the SCLK sides leave it at the next ``sclk`` edge (see Frame
entries during a FIFO reset). While it is 1, writes of 0 to it are ignored. Writing 3 resets both domains together.
The register file, the SPI shifter and the write toggle are reset only by
``rst_n``, so the port stays usable during a RESET-bit reset, and you can poll
RESET to see the reset end.

A FIFO is always reset as a unit: a reset of either domain resets both sides
of both FIFOs, so no side can see stale entries. A pass set that runs when
its domain or a FIFO is reset is abandoned if the CLK domain is reset, and
completes without sending its prediction if only the SCLK domain is reset.
Entries in the frame FIFO are lost.

After any reset the first complete receive frame takes the primed (zero)
prediction with a zero step (see Frame rules). Its output equals d, and it
is not late. In release 2.1 it sets a RANGE bit when d sits at a rail.

After a CLK-domain reset the sequencer clears the coefficient and history
memories, which writes 1,024 words. Entries wait in the frame FIFO during the
clear. An entry that waits is taken at the 1,027th ``clk`` edge after
``rst_n`` rises, and at the 1,025th edge after the CLK side of a RESET-bit
reset is released, about 10.0 us in both cases (see Gated edge counts in
:doc:`power`). No port accepts a transfer while the logic behind it is in
reset: bytes on ``rx_*`` and ``ref_*`` are ignored while the SCLK domain is
in reset, and no output frame is sent. The sample ports accept bytes from the
fourth ``sclk`` cycle after ``rst_n`` rises, and from the fourth ``sclk``
cycle after the ``clk`` edge at which RESET bit 1 returns to 0. Bytes before
the fourth cycle may be ignored, and a frame whose first byte is ignored is
ignored whole.

Frame entries during a FIFO reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output port writes a frame's entry into the frame FIFO at the ``sclk``
edge that launches byte 14 of the output frame, one cycle before the last
byte. At that edge the waiting abort and overrun flags go into the entry and
the output port clears them. A break that starts to wait at that edge or
later goes into the next entry (see Frame rules). While the FIFO's write
side is in reset its pointers are held at zero, so it never reads full. The
output port then takes the entry as written and clears its waiting flags,
but the FIFO does not keep it. The entry is then lost,
and so are the abort and overrun flags that were waiting for it, which no
later entry carries. Release 2.0 and release 2.1 behave the same.

A RESET-bit reset starts at the CLK edge at which the register file raises
its request, which is the edge after the write of RESET acts when no reset
runs. The request reaches the SCLK side through a two-flop ``sclk``
synchronizer, so every SCLK-side reset of a RESET bit is applied just after
an ``sclk`` edge. Each reset holds the output port and the FIFOs as below.

.. list-table::
   :header-rows: 1

   * - reset
     - output port
     - an entry written during the FIFO reset
   * - ``rst_n`` low
     - in reset with the FIFOs, which clears its waiting flags
     - cannot occur, because the output port sends no frame
   * - RESET bit 1, alone or with bit 0
     - in reset on the same schedule as the FIFOs' SCLK sides, which clears
       its waiting flags and cuts off the frame in progress at an ``sclk``
       edge
     - cannot occur, as for ``rst_n``
   * - RESET bit 0 alone
     - keeps running, with its waiting flags
     - lost, with the waiting flags

Count the ``sclk`` edges from the start of a RESET-bit reset, so that edge 1
is the first rising edge of ``sclk`` after the request rises. When the
request falls in the setup window of the first synchronizer stage at edge 1,
every ``sclk`` edge below comes one edge later. The SCLK sides of both
FIFOs, the output port's count of outstanding entries and, for RESET bit 1,
the sample ports share this schedule. The FIFOs' SCLK sides and the count
come from one reset synchronizer, so they always leave reset at the same
edge.

.. list-table::
   :header-rows: 1

   * - ``sclk`` edge
     - SCLK side
     - CLK side and register file
   * - 1
     - the first synchronizer stage takes the request
     - the CLK sides are in reset from the request's ``clk`` edge
   * - 2
     - the synchronized request rises, and the SCLK sides enter reset just
       after the edge
     -
   * - 3
     - held in reset, and the FIFO reset acknowledge rises
     - the acknowledge passes two ``clk`` synchronizer stages, and the
       register file drops the request at the third ``clk`` edge after it,
       before edge 4
   * - 4, 5
     - held in reset, and the synchronized request falls after edge 5
     - the CLK sides leave reset at the second ``clk`` edge after the
       request drops
   * - 6
     - held in reset, and the acknowledge falls
     - RESET returns to 0 at the third ``clk`` edge after the acknowledge
       falls, before edge 7
   * - 7
     - held in reset for the last time, released just after the edge
     -
   * - 8
     - first edge out of reset, and the first edge at which the sample ports
       capture a byte after RESET bit 1
     -

The SCLK sides are therefore held in reset at edges 3 to 7, and every output
of the sample ports changes only after a rising edge of ``sclk``, also when
an output frame is cut off. The edges were measured by simulation of release
2.1's RTL at every ``clk`` edge of the ``sclk`` cycle for RESET = 1, 2 and 3,
with ``sclk`` at a quarter of ``clk``. A simulation has no setup window, so
the later schedule of edge 1 was not simulated.

RESET bit 0 alone therefore loses an entry and the flags waiting for it when
the reset starts shortly before the entry write. A reset that starts earlier
has released the write side by the entry write, so the entry is written with
the flags and waits in the FIFO through the memory clear. A reset asserted
in the cycle that ends with the entry write, or in the cycle before it, lets
the entry be written before the write side enters reset, and a reset
asserted later finds the entry in the FIFO. In both cases the entry is lost
with the flags that it carries unless the CLK side has already taken it. The
CLK side is in reset from the request's ``clk`` edge, so it cannot take the
entry then. When the frame FIFO is full, the write side still reads it as
full in those two cycles. The entry is then dropped, and its waiting flags
stay for the next written entry. An idle CLK side takes an entry at the third ``clk`` edge after it is written
(the fourth at some phases), and STATUS takes its flags at the next edge
(RANGE, in release 2.1, one edge later). The register file asserts a RESET
bit 0 reset at the fifth ``clk`` edge after the 24th rising edge of
``spi_sck``. Counted in ``sclk`` cycles from the cycle that ends with the
entry write (cycle 0) to the cycle in which the reset is asserted, the abort
and overrun flags of the entry come out as below, with the CLK side idle.

.. list-table::
   :header-rows: 1

   * - cycle of the assertion
     - abort and overrun flags of the entry
     - RANGE events of the entry (release 2.1)
   * - -8 or earlier
     - set in STATUS when the entry is taken after the clear
     - set when the entry is taken after the clear
   * - -7
     - set after the clear, or lost, as the first synchronizer stage resolves
     - set after the clear, or lost
   * - -6 to 0
     - lost
     - lost
   * - +1
     - lost, or set in STATUS before the reset
     - lost
   * - +2
     - set in STATUS before the reset, and the entry's pass set is abandoned
     - set in RANGE before the reset, or lost
   * - +3 or later
     - set in STATUS before the reset, and the entry's pass set is abandoned
     - set in RANGE before the reset

The directed bench in tests/entry_reset resets the CLK domain at each
``sclk`` offset from -10 to +10 cycles around the entry write of a frame
with an abort waiting, in two runs that put the reset on the first and the
last ``clk`` edge of its ``sclk`` cycle, and checks STATUS and PASS_COUNT
after the next entry against the STATUS column above (release 2.0's table
with ``+release_2_1`` absent, see Sample ports of release 2.0). On release
2.1's RTL both runs keep the flag after the clear to -7, lose it from -6 to
0, lose it (first ``clk`` edge) or keep it (last ``clk`` edge) at +1, and
keep it before the reset from +2. The RANGE column is
derived from the one-edge lag of RANGE behind STATUS and is not checked by
that bench.

Requests that meet
------------------

Where two requests can meet on one register, FIFO or memory, the outcome is
fixed as follows.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a write of 1 to a STATUS bit, or in release 2.1 a RANGE bit, and a new event of that bit in the same cycle
     - the bit stays set
   * - a write of 0 to a STATUS or RANGE bit
     - no effect
   * - a register write while a pass set runs
     - the running pass set keeps the values that it captured, and the next one takes the new value
   * - a write of 1 to a RESET bit while a reset runs
     - the bit reads 1 and runs as a second reset after the first has ended
   * - a write of 0 to a RESET bit while it is 1
     - ignored
   * - a reference frame that completes in the cycle of the receive frame's last byte
     - counts for that period
   * - a receive frame on a full frame FIFO
     - its output is sent, its entry is dropped with its own flags, and the next entry carries the overrun flag. A waiting abort flag stays for the next written entry. The next frame is late (see Frame rules). In release 2.1 its outputs set no RANGE bit.
   * - a receive frame with no prediction (empty prediction FIFO)
     - late: its output equals d, and its pass set runs with a zero step
   * - a broken-off frame and the abort flag
     - the flag waits until an entry is written, and the broken frame does not end the period
   * - the history write of a pass set and its passes
     - the history is written before the first pass, so every pass of the set sees x[n]
   * - an SCLK-domain reset and reference frames received before it
     - the frames are forgotten
   * - a pass set that completes without sending its prediction (SCLK-domain reset)
     - it counts in PASS_COUNT and TAP_COUNT
   * - a CLK-domain reset and abort or overrun flags waiting on the SCLK side
     - the flags are kept for the next entry, unless that entry is written while the frame FIFO's write side is still in reset (see Frame entries during a FIFO reset), when they are lost with it
   * - an entry written while the frame FIFO's write side is in reset
     - the entry is lost with its own flags and with the abort and overrun flags that were waiting for it, and no later entry carries them
   * - an SCLK-domain reset and abort or overrun flags waiting on the SCLK side
     - the flags are cleared
   * - a CLK-domain reset that starts at the edge t at which an entry is taken, or at edge t + 1
     - a reset that starts at edge t loses the entry's STATUS bits and RANGE events. One that starts at edge t + 1 keeps its STATUS bits, and in release 2.1 loses its RANGE events, because the register that holds them for a cycle belongs to the CLK domain.
   * - an SCLK-domain reset that starts at the edge t at which an entry is taken
     - the entry is kept, its STATUS bits are set, and its pass set completes without sending
   * - a frame that completes during a CLK-domain reset
     - it may take the primed prediction, and then the next frame is late once
   * - a RESET bit written while ``sclk`` is stopped
     - the bit stays 1 until ``sclk`` runs

A receive frame that never completes has no time-out. It is discarded when
the next frame starts.

Sample ports of release 2.0
---------------------------

Release 2.0 has three behaviours of the sample ports that release 2.1
repairs. The rest of this page gives release 2.1's behaviour. If you use a
release 2.0 part, allow for the following:

- After frames are dropped on a full frame FIFO, release 2.0 keeps a
  prediction whose count is 1 and whose tag matches, even when the latest
  entry was dropped. A burst of 4m + 1 frames with drops can therefore make
  one frame take a stale prediction, made for a frame 4m periods earlier. Its
  output is d minus that prediction, it is not late, and its pass set adapts
  on that error.
- Release 2.0 releases the two SCLK sides of the FIFOs from two separate
  reset synchronizers. With a small probability they leave reset one
  ``sclk`` edge apart, and when an entry is written between the two releases,
  cancellation stays off until the next reset: every frame is late and
  leaves uncancelled.
- Release 2.0 applies a RESET-bit reset to the SCLK side at the ``clk`` edge
  of the request, without the ``sclk`` synchronizer. The outputs of the
  sample ports can then change between ``sclk`` edges, and a frame that
  completes as the reset starts can leave with a mix of values. The SCLK
  sides are held in reset from the request to edge 5 of the schedule in
  Frame entries during a FIFO reset, two edges earlier than release 2.1
  releases them, and the sample ports capture bytes from edge 6. In the table
  of the entry's flags the rows up to 0 move by two cycles: set after the
  clear from -6 or earlier, set or lost at -5, and lost from -4 to 0. The
  rows from +1 on are the same.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - behaviour
   * - functional
     - 0
     - 0
     - as described above
   * - scan shift
     - 1
     - 1
     - every flop is in one of four chains from ``scan_in[i]`` to ``scan_out[i]``, shifted by ``clk`` at up to 25 MHz
   * - scan capture
     - 1
     - 0
     - one ``clk`` pulse captures the functional logic

With ``test_mode`` at 1, the clock multiplexers give the SCLK and SPI domains
``clk``, the reset synchronizers pass ``rst_n`` straight through, the RESET
bits and the ``spi_cs_n`` clear have no effect, so ``rst_n`` is the only clear,
every clock gate is open, and the SRAMs are disabled (A_MEN low). ``rst_n``
must be 1 while you shift.
