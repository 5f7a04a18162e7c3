// APB4 master: read and write transfers, with wait states counted
module fec3d_apb_master (
  input  logic          pclk,
  output logic [11:0]   paddr,
  output logic          psel,
  output logic          penable,
  output logic          pwrite,
  output logic [31:0]   pwdata,
  output logic [3:0]    pstrb,
  output logic [2:0]    pprot,
  input  logic [31:0]   prdata,
  input  logic          pready,
  input  logic          pslverr,
  input  logic          irq
);
  import fec3d_reference_pkg::*;

  localparam int MOST_WAITS = 2000;

  random_source noise;
  int waits;
  int transfers;

  // the bus serves one test thread at a time
  bit taken;

  initial begin
    paddr = 12'd0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = 32'd0;
    pstrb = 4'd0;
    pprot = 3'd0;
    waits = 0;
    transfers = 0;
    taken = 1'b0;
    sampled_pready = 1'b0;
    sampled_prdata = 32'd0;
    sampled_pslverr = 1'b0;
    edges = 0;
    completed_edge = 0;
    irq_high_edge = -1;
    irq_armed = 1'b0;
    noise = new(64'hA9B);
  end

  // the slave's outputs as the rising edge samples them
  logic sampled_pready;
  logic [31:0] sampled_prdata;
  logic sampled_pslverr;

  // edges of pclk, the edge that completed the last transfer, and the first edge that
  // sampled irq high since irq_armed was set
  longint edges;
  longint completed_edge;
  longint irq_high_edge;
  bit irq_armed;

  always @(posedge pclk) begin
    edges++;
    sampled_pready = pready;
    sampled_prdata = prdata;
    sampled_pslverr = pslverr;
    if (irq_armed && irq === 1'b1 && irq_high_edge < 0) begin
      irq_high_edge = edges;
    end
  end

  // One transfer, its setup phase in the next cycle. Outputs change on the falling edge, and
  // the slave's answer is taken as the rising edge sampled it. The protection bits vary, as
  // the design ignores them. waited counts the access cycles with pready low.
  task automatic transfer(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe,
                          output bit [31:0] read_data, output bit error, output int waited);
    bit [63:0] draw;
    while (taken) begin
      @(negedge pclk);
    end
    taken = 1'b1;
    draw = noise.next();
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : draw[31:0];
    pstrb = write ? strobe : 4'd0;
    pprot = draw[34:32];
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    @(negedge pclk);
    while (sampled_pready !== 1'b1 && waited < MOST_WAITS) begin
      waited++;
      @(negedge pclk);
    end
    if (waited >= MOST_WAITS) begin
      bench_log::error($sformatf("APB transfer to %h: no pready after %0d cycles", address, waited));
    end
    read_data = sampled_prdata;
    error = sampled_pslverr;
    completed_edge = edges;
    if ($isunknown({sampled_pslverr, write ? 32'd0 : sampled_prdata})) begin
      bench_log::error($sformatf("APB transfer to %h: pslverr or prdata unknown", address));
    end
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = draw[47:36];
    pwdata = draw[63:32];
    waits += waited;
    transfers++;
    taken = 1'b0;
  endtask

  task automatic write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, bit slave_error = 1'b0);
    bit [31:0] unused;
    bit error;
    int waited;
    transfer(1'b1, address, data, strobe, unused, error, waited);
    if (error !== slave_error) begin
      bench_log::error($sformatf("APB write %h to %h: pslverr %0b, expected %0b", data, address, error, slave_error));
    end
  endtask

  task automatic read(bit [11:0] address, output bit [31:0] data, input bit slave_error = 1'b0);
    bit error;
    int waited;
    transfer(1'b0, address, 32'd0, 4'd0, data, error, waited);
    if (error !== slave_error) begin
      bench_log::error($sformatf("APB read of %h: pslverr %0b, expected %0b", address, error, slave_error));
    end
  endtask

  task automatic read_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF, string what = "");
    bit [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      bench_log::error($sformatf("APB read of %h%s: %h, expected %h (mask %h)", address, what, data, expected, mask));
    end
  endtask

endmodule
