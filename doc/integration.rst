Integration notes
=================

These notes are for the board and the modem firmware. The pins and registers
are in :doc:`interface`, the pad and lead assignment in :doc:`pads`.

Clocks
------

Drive ``clk`` at 102.4 MHz from the oscillator at the lower-left corner lead.
The sample rate is set by the receive frames, so
``clk`` needs no fixed relation to ``sclk``. A pass set needs at most 8,400
``clk`` cycles, so every receive frame must follow the previous one by at
least that time for its output to be cancelled. Drive ``sclk`` at 25.6 MHz, and keep ``rx_*`` and ``ref_*``
system-synchronous to it with the budgets below. The SPI clock may run at up
to 10 MHz and should idle low between transactions.

.. list-table:: Board budgets at the pads
   :header-rows: 1

   * - signals
     - clock
     - budget
   * - ``rx_*``
     - ``sclk`` rising
     - input valid from 2 ns to 18 ns after the edge
   * - ``ref_*``
     - ``sclk`` rising
     - input valid from 2 ns to 16 ns after the edge
   * - ``out_*``
     - ``sclk`` rising
     - output valid at least 21 ns before the next edge, into 10 pF
   * - ``spi_cs_n``, ``spi_mosi``
     - ``spi_sck`` rising
     - input valid from 0 ns to 45 ns after the edge
   * - ``spi_miso``
     - ``spi_sck`` rising
     - output valid at least 35 ns before the next rising edge
   * - ``rst_n``, ``irq``
     - none
     - asynchronous

The budgets assume a board load of 10 pF on every output and an input
driver as strong as ``sg13g2_buf_4``. In scan shift the tester drives every
input between 2 ns and 10 ns after the rising edge of ``clk`` and strobes
every output 5 ns before the next rising edge, at 25 MHz. The strobe stands
late in the cycle because ``spi_miso`` is launched by the falling edge in
scan shift too, and settles about 30 ns after the rising edge into 10 pF at
the slow corner. The setup, hold and output delays that the routed chip
achieves at every pad, at both corners, are in :doc:`board_timing`.

Start-up
--------

1. Hold ``rst_n`` low for at least 8 ``sclk`` cycles with ``clk`` and
   ``sclk`` running, with ``test_mode`` and ``scan_en`` low.
2. Release ``rst_n``. The chip clears its coefficient and history memories
   in about 11 us. You can start SPI transactions and frames at once.
3. Write STEP, GAIN_FLOOR, DITHER_THRESHOLD, FREEZE and IRQ_ENABLE as needed
   (the reset values suit a start from silence), and clear STATUS.
4. Start the reference and receive frames. The first frame leaves
   uncancelled, and adaptation starts with the second.

Reset of one domain
-------------------

Write 1 to RESET bit 0 to restart the processing (coefficients and history
are cleared again), or to bit 1 to restart the sample ports alone, which
keeps the converged coefficients. Poll RESET until it reads 0. The
configuration registers keep their values in both cases.

Interrupt
---------

``irq`` is a level from a ``clk`` register. Read STATUS to find the cause,
and write the read value back to clear the bits that you have handled. A
bit that is set again in the same cycle stays set.

Power
-----

Each edge has one core supply pair (``VDD``, ``VSS``) and one I/O supply pair
(``IOVDD``, ``IOVSS``). Connect all four pairs. The core takes 1.2 V and the
I/O 3.3 V.

Test
----

Keep ``test_mode`` and ``scan_en`` low on the board. They, ``scan_in`` and
``scan_out`` are for production test only.
