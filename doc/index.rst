Bulawayo SIC
============

Bulawayo SIC is a four-channel self-interference canceller for an underwater
acoustic modem. It lets the modem listen on four hydrophones while it
transmits, by removing the direct and reverberant copies of its own signal
over a span of 512 ms. Each channel runs a 4,096-tap complex adaptive filter
on the 12-bit transmit reference at 8 kS/s, so the chip holds 16,384 complex
16-bit coefficients and 4,096 reference samples, all in single-port SRAM. The
chip is built in IHP SG13G2 with a 102.4 MHz processing clock, ten 1024x64
SRAMs and about 32,000 cells, in a 64-pin QFN.

.. toctree::
   :maxdepth: 1

   interface
   processing
   power
   floorplan
   pads
   integration
   board_timing
   design_review
   release
   eco2

Operation
---------

The host sends, in every sample period of 125 us, one reference frame with
the transmit sample x[n] and one receive frame with the four hydrophone
samples d[n]. The chip answers every receive frame with an output frame that
holds the four cancelled samples e[n] = d[n] - y[n], where y[n] is the echo
predicted in the previous period. You configure the step size, the gain
floor, the dither threshold and per-channel freeze over SPI, and read status
and counters there. :doc:`interface` gives every port, frame, transaction and
register, and :doc:`processing` gives the arithmetic exactly.

Architecture
------------

The chip has three clock domains. The sample ports run on ``sclk``
(25.6 MHz), the SPI shifter on ``spi_sck`` (up to 10 MHz), and the processing
on ``clk`` (102.4 MHz, 12,800 cycles per sample period). Two asynchronous
FIFOs join the sample ports and the processing. The frame FIFO carries one
entry per receive frame (errors, reference sample, frame number and flags) to
``clk``, and the prediction FIFO carries the tagged predictions back.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - tap engine (two)
     - ``tap_engine``
     - five SRAMs, one tap per cycle, update and prediction datapath, 40-bit complex accumulator, LFSR, engine clock gate
   * - error and gain unit
     - ``error_gain``
     - combine of the engines' sums, prediction rounding, reference power, shared reciprocal, step of each channel
   * - pass sequencer
     - ``pass_sequencer``
     - schedule of a pass set, memory clear after reset, register capture, counters, engine clock enable
   * - sample ports
     - ``rx_port``, ``ref_port``, ``out_port``, ``cdc_fifo``
     - byte framing, frame rules, subtraction and saturation, output frames, the two FIFOs
   * - SPI register port
     - ``spi_regs``
     - mode 0 shifter on ``spi_sck``, register file on ``clk``, RESET handshake
   * - wrappers
     - ``sram_1024x64``, ``clock_gate``, ``sync_cell``, ``clock_mux``, ``reset_sync``
     - kit SRAM, integrated clock gate, two-flop synchronizer, test clock multiplexer, reset synchronizer

The top ``sic_chip`` holds the pad ring and the core ``sic_core``. The core
has the parameter ENGINES (2 or 4). The chip is built with two engines, which
came nearer the planned size at the first synthesis (see the cell count
record in runs/).

Sample schedule
---------------

Each receive frame starts a pass set on ``clk``. The pass set updates the
reference power, writes x[n] into the history, forms the four channels' steps
with one shared reciprocal, and then runs four channel passes of 2,048 cycles
back to back, in which each engine updates one tap per cycle and accumulates
the prediction with the updated coefficient. The predictions are rounded and
sent back before the next receive frame arrives, so the output is formed as
soon as a frame is complete and never waits for a pass. With two engines a
pass set takes at most 8,400 of the 12,800 cycles of a period.

.. list-table::
   :header-rows: 1

   * - step of a pass set
     - ``clk`` cycles
   * - entry taken, power update, history write and cascade, four reciprocals and steps
     - about 120
   * - four channel passes of 2,048 cycles
     - 8,192
   * - pipeline drain, prediction rounding, FIFO write
     - about 50

Memories
--------

Every SRAM is the kit's ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (784.48 x
336.46 um) behind ``sram_1024x64``. Each engine owns four coefficient SRAMs,
one per channel with two complex coefficients a word, read on even cycles
and rewritten on odd cycles, and one reference SRAM with two 24-bit samples a
word, written one half at a time through the bit mask. Engine 0 holds taps 0
to 2,047 and the newest 2,048 samples, engine 1 the rest. The BIST inputs are
tied off, A_DLY is tied high, A_MEN is low in test mode, and the coefficient
SRAMs have A_BM tied high.

The SRAM read path sets the clock. Clock to output is 7.35 ns at the slow
corner, 7.72 ns with the late derate, so every output bit is captured by a
flop beside its pin with no logic in between, and the SRAM clock pins are
taken about 0.3 ns early.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - domain
   * - ``clk``
     - 9.765625 ns (40 ns in scan shift)
     - 0.293 ns (1.2 ns in shift)
     - engines, error and gain, sequencer, FIFO sides, register file
   * - ``sclk``
     - 39.0625 ns
     - 1.172 ns
     - sample ports, subtraction, FIFO sides
   * - ``spi_sck``
     - 100 ns
     - 3.0 ns
     - SPI shifter

Hold uncertainty is 0.05 ns everywhere. The clocks are asynchronous. Every
crossing is a two-flop synchronizer, or FIFO data or held SPI data qualified
by a synchronized Gray pointer or toggle, and each is bounded to one ``clk``
period. The modes are ``func`` and ``shift``. :doc:`floorplan` gives the
clock structure, and :doc:`interface` the resets and test modes.
