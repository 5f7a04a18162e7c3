// Four-state check: no control output of fec3d is unknown once both resets have acted
module fec3d_xcheck_tb;

  localparam real CLK_PERIOD_NS = 0.709;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real RESET_NS = 60.0;
  localparam int RUN_CYCLES = 400;
  localparam int MOST_WAITS = 20;
  localparam int MOST_PRINTED = 10;

  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_STATUS = 12'h008;
  localparam bit [11:0] ADDRESS_LAST_CUBE = 12'h020;
  localparam bit [11:0] ADDRESS_UNMAPPED = 12'h100;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         in_valid;
  logic         in_start;
  logic [127:0] in_data;
  logic         out_valid;
  logic         out_start;
  logic [127:0] out_data;
  logic         out_overrun;
  logic [3:0]   out_passes;
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [3:0]   pstrb;
  logic [2:0]   pprot;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  logic checking;
  int   unknown_edges;
  int   errors;

  fec3d dut (
    .in_valid(in_valid),
    .in_start(in_start),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_start(out_start),
    .out_data(out_data),
    .out_overrun(out_overrun),
    .out_passes(out_passes),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .pprot(pprot),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, pclk from an odd phase
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2.0) clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #3.1;
    forever begin
      #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
    end
  end

  // one output, reported by name
  task automatic check_known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      unknown_edges++;
      if (unknown_edges <= MOST_PRINTED) begin
        $error("%t: %s is %b after reset", $realtime, name, value);
      end
    end
  endtask

  // control outputs at every clk edge
  always @(posedge clk) begin
    if (checking) begin
      check_known("out_valid", 32'(out_valid));
      check_known("out_start", 32'(out_start));
      check_known("out_overrun", 32'(out_overrun));
      check_known("out_passes", 32'(out_passes));
      check_known("pready", 32'(pready));
      check_known("pslverr", 32'(pslverr));
      check_known("irq", 32'(irq));
      check_known("prdata", prdata);
    end
  end

  // APB read, driven on the falling edge
  task automatic apb_read(bit [11:0] address, output logic [31:0] data, output logic error);
    int waited;
    @(negedge pclk);
    paddr = address;
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    @(posedge pclk);
    while (pready !== 1'b1 && waited < MOST_WAITS) begin
      waited++;
      @(posedge pclk);
    end
    data = prdata;
    error = pslverr;
    if (waited >= MOST_WAITS) begin
      errors++;
      $error("%t: no pready on a read of %h", $realtime, address);
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    logic error;

    $timeformat(-9, 3, " ns", 0);

    // inputs idle
    in_valid = 1'b0;
    in_start = 1'b0;
    in_data = '0;
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    checking = 1'b0;
    unknown_edges = 0;
    errors = 0;
    rst_n = 1'b1;
    presetn = 1'b1;

    // Both resets at their minimum length. They fall after time 0 so that
    // their edge is seen, and both domains have acted on them by the end.
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;

    // idle cycles
    repeat (RUN_CYCLES / 2) begin
      @(posedge clk);
    end

    // a few reads
    apb_read(ADDRESS_ID, data, error);
    if (data[31:16] !== 16'hFEC3 || error !== 1'b0) begin
      errors++;
      $error("%t: ID reads %h, pslverr %b", $realtime, data, error);
    end
    apb_read(ADDRESS_STATUS, data, error);
    apb_read(ADDRESS_LAST_CUBE, data, error);
    apb_read(ADDRESS_UNMAPPED, data, error);
    if (error !== 1'b1) begin
      errors++;
      $error("%t: unmapped read gives pslverr %b", $realtime, error);
    end

    repeat (RUN_CYCLES / 2) begin
      @(posedge clk);
    end

    // verdict
    if (unknown_edges > 0 || errors > 0) begin
      $error("%0d unknown outputs at clk edges, %0d other errors", unknown_edges, errors);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
