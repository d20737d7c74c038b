// Speed probe: the chip at its pins with nothing but its clocks, one reset
// and a receive frame every 2,200 sclk cycles, so that the engines run pass
// sets back to back. It checks nothing. It gives the simulation speed of the
// design itself, the most that any bench built the same way can reach.

module pins_tb;

  logic clk = 1'b0;
  logic sclk = 1'b0;
  logic rst_n = 1'b1;
  logic [7:0] rx_data = 8'h00;
  logic rx_valid = 1'b0;
  logic rx_frame = 1'b0;
  wire [7:0] out_data;
  wire out_valid;
  wire out_frame;
  wire irq;
  wire spi_miso;
  wire [3:0] scan_out;
  int frames = 0;

  sic_chip dut (
    .clk(clk), .sclk(sclk), .rst_n(rst_n),
    .rx_data(rx_data), .rx_valid(rx_valid), .rx_frame(rx_frame),
    .ref_data(8'h00), .ref_valid(1'b0), .ref_frame(1'b0),
    .out_data(out_data), .out_valid(out_valid), .out_frame(out_frame), .irq(irq),
    .spi_sck(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0), .spi_miso(spi_miso),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(4'h0), .scan_out(scan_out)
  );

  always #4.8828125 clk = ~clk;
  always #19.53125 sclk = ~sclk;

  initial begin
    #1 rst_n = 1'b0;
    #100 rst_n = 1'b1;
    forever begin
      repeat (2200) @(posedge sclk);
      for (int i = 0; i < 16; i++) begin
        @(posedge sclk);
        #3;
        rx_valid = 1'b1;
        rx_frame = (i == 0);
        rx_data = 8'(i * 7 + frames);
      end
      @(posedge sclk);
      #3;
      rx_valid = 1'b0;
      rx_frame = 1'b0;
      frames++;
    end
  end

  initial begin
    #20ms;
    $display("PINS frames %0d", frames);
    $finish;
  end

endmodule
