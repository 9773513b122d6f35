module pfe_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  // BUS
  // The interconnect routes the HREADYOUT of the slave that owns the data phase to HREADY. The
  // slave owns it after a transfer to it is taken, and the default slave, always ready, otherwise.
  // The interconnect is not reset by hresetn.
  logic data_select;

  always @(posedge hclk) begin
    if (hready)
      data_select <= hsel && htrans[1];
  end

  assign hready = data_select ? hreadyout : 1'b1;

  logic busy;
  logic start_now;
  logic follow_reset;
  int   wait_limit;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
    data_select = 1'b0;
    busy = 1'b0;
    start_now = 1'b0;
    follow_reset = 1'b1;
    wait_limit = 4000;
  end

  // ONE TRANSFER
  // Drives the address phase at a falling edge and returns after the data
  // phase ends. With start_now set, called at a falling edge, the address
  // phase starts at once. A transfer ends early when hresetn falls, as the
  // bus master is reset with the slave, unless follow_reset is 0.
  task automatic transfer(input logic write, input logic [31:0] addr, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output logic error,
                          output logic timed_out);
    int waited;
    while (busy) @(negedge hclk);
    busy = 1'b1;
    timed_out = 1'b0;
    if (!start_now)
      @(negedge hclk);
    start_now = 1'b0;
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;

    waited = 0;
    @(posedge hclk);
    while (!hready && (hresetn || !follow_reset)) begin
      waited++;
      if (waited > wait_limit) begin
        timed_out = 1'b1;
        break;
      end
      @(posedge hclk);
    end

    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = wdata;

    waited = 0;
    @(posedge hclk);
    while (!hready && !timed_out && (hresetn || !follow_reset)) begin
      waited++;
      if (waited > wait_limit) begin
        timed_out = 1'b1;
        break;
      end
      @(posedge hclk);
    end
    rdata = hrdata;
    error = hresp;
    busy = 1'b0;
  endtask

  // Abandons the bus at once, as a master does when its own reset asserts.
  task automatic release_bus();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

endmodule
