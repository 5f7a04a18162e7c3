// Hard-decision 3D product-code decoder: input stage, cube store, decoder
// core, output stage and APB registers, with the reset synchronisers of
// both clock domains. Each asynchronous reset is synchronised into both
// domains, so that either one alone also clears the far side of every
// crossing between pclk and clk.
module fec3d #(
  parameter int LANES = 16
) (
  input  logic         in_valid,
  input  logic         in_start,
  input  logic [127:0] in_data,

  output logic         out_valid,
  output logic         out_start,
  output logic [127:0] out_data,
  output logic         out_overrun,
  output logic [3:0]   out_passes,

  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  input  logic [2:0]   pprot,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  output logic         irq,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  logic                reset;
  logic                apb_reset;
  logic                core_reset_on_pclk;
  logic                apb_reset_on_clk;

  logic                fill_valid;
  logic                fill_buffer;
  logic [1:0]          fill_bank;
  logic [7:0]          fill_address;
  logic [255:0]        fill_data;
  logic                cube_ready;
  logic                cube_buffer;
  logic                framing_error;
  logic                xy_free;
  logic                copy_ack;
  logic                copy_done;
  logic [3:0]          xs_wr_valid;
  logic [3:0][6:0]     xs_wr_address;
  logic [3:0][63:0]    xs_wr_data;
  logic [3:0]          ys_wr_valid;
  logic [3:0][6:0]     ys_wr_address;
  logic [3:0][63:0]    ys_wr_data;

  logic                drain_read;
  logic                drain_buffer;
  logic [1:0]          drain_bank;
  logic [7:0]          drain_address;
  logic [255:0]        drain_data;
  logic                zload_start;
  logic [3:0]          zs_wr_valid;
  logic [3:0][6:0]     zs_wr_address;
  logic [3:0][63:0]    zs_wr_data;
  logic                zload_done;
  logic [3:0]          flip_valid;
  logic [3:0][7:0]     flip_address;
  logic [3:0][7:0]     flip_bit;
  logic [3:0]          flip_ready;
  logic                appliers_idle;

  logic [3:0]          cfg_pass_limit;
  logic                window_end;
  logic [3:0]          cube_passes;
  logic                cube_overrun;
  logic                cube_converged;
  logic                cube_recent;
  logic [15:0]         cube_corrections;
  logic [10:0]         cube_load_end;
  logic [10:0]         cube_first_end;
  logic [10:0]         cube_passes_end;
  logic [7:0]          cube_queue_peak;

  // core clock resets
  reset_sync u_core_reset (
    .clk(clk),
    .async_reset_n(rst_n),
    .sync_reset(reset)
  );

  reset_sync u_apb_reset_on_clk (
    .clk(clk),
    .async_reset_n(presetn),
    .sync_reset(apb_reset_on_clk)
  );

  // APB clock resets
  reset_sync u_apb_reset (
    .clk(pclk),
    .async_reset_n(presetn),
    .sync_reset(apb_reset)
  );

  reset_sync u_core_reset_on_pclk (
    .clk(pclk),
    .async_reset_n(rst_n),
    .sync_reset(core_reset_on_pclk)
  );

  // input stage
  input_stage u_input_stage (
    .clk(clk),
    .reset(reset),
    .in_valid(in_valid),
    .in_start(in_start),
    .in_data(in_data),
    .fill_valid(fill_valid),
    .fill_buffer(fill_buffer),
    .fill_bank(fill_bank),
    .fill_address(fill_address),
    .fill_data(fill_data),
    .cube_ready(cube_ready),
    .cube_buffer(cube_buffer),
    .cube_accepted(),
    .framing_error(framing_error),
    .xy_free(xy_free),
    .copy_ack(copy_ack),
    .copy_done(copy_done),
    .xs_wr_valid(xs_wr_valid),
    .xs_wr_address(xs_wr_address),
    .xs_wr_data(xs_wr_data),
    .ys_wr_valid(ys_wr_valid),
    .ys_wr_address(ys_wr_address),
    .ys_wr_data(ys_wr_data)
  );

  // cube store
  cube_store u_cube_store (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_buffer(fill_buffer),
    .fill_bank(fill_bank),
    .fill_address(fill_address),
    .fill_data(fill_data),
    .cube_ready(cube_ready),
    .cube_buffer(cube_buffer),
    .drain_read(drain_read),
    .drain_buffer(drain_buffer),
    .drain_bank(drain_bank),
    .drain_address(drain_address),
    .drain_data(drain_data),
    .zload_start(zload_start),
    .zs_wr_valid(zs_wr_valid),
    .zs_wr_address(zs_wr_address),
    .zs_wr_data(zs_wr_data),
    .zload_done(zload_done),
    .flip_valid(flip_valid),
    .flip_address(flip_address),
    .flip_bit(flip_bit),
    .flip_ready(flip_ready),
    .appliers_idle(appliers_idle)
  );

  // decoder core
  decoder_core #(
    .LANES(LANES)
  ) u_decoder_core (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .cfg_pass_limit(cfg_pass_limit),
    .cube_ready(cube_ready),
    .cube_buffer(cube_buffer),
    .zload_start(zload_start),
    .zs_wr_valid(zs_wr_valid),
    .zs_wr_address(zs_wr_address),
    .zs_wr_data(zs_wr_data),
    .zload_done(zload_done),
    .xy_free(xy_free),
    .xs_wr_valid(xs_wr_valid),
    .xs_wr_address(xs_wr_address),
    .xs_wr_data(xs_wr_data),
    .ys_wr_valid(ys_wr_valid),
    .ys_wr_address(ys_wr_address),
    .ys_wr_data(ys_wr_data),
    .copy_done(copy_done),
    .copy_ack(copy_ack),
    .flip_valid(flip_valid),
    .flip_address(flip_address),
    .flip_bit(flip_bit),
    .flip_ready(flip_ready),
    .appliers_idle(appliers_idle),
    .window_end(window_end),
    .cube_passes(cube_passes),
    .cube_overrun(cube_overrun),
    .cube_converged(cube_converged),
    .cube_recent(cube_recent),
    .cube_corrections(cube_corrections),
    .cube_load_end(cube_load_end),
    .cube_first_end(cube_first_end),
    .cube_passes_end(cube_passes_end),
    .cube_queue_peak(cube_queue_peak),
    .correction_history(),
    .queues_empty()
  );

  // output stage
  output_stage u_output_stage (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .cube_ready(cube_ready),
    .cube_buffer(cube_buffer),
    .window_end(window_end),
    .cube_passes(cube_passes),
    .cube_overrun(cube_overrun),
    .drain_read(drain_read),
    .drain_buffer(drain_buffer),
    .drain_bank(drain_bank),
    .drain_address(drain_address),
    .drain_data(drain_data),
    .out_valid(out_valid),
    .out_start(out_start),
    .out_data(out_data),
    .out_overrun(out_overrun),
    .out_passes(out_passes)
  );

  // Every writable field sits in bits [3:0] of byte 0, so only those
  // data bits and strobe 0 reach the registers; pprot and paddr[1:0] are
  // ignored by the register map.
  apb_regs #(
    .LANES(LANES)
  ) u_apb_regs (
    .pclk(pclk),
    .apb_reset(apb_reset),
    .core_reset_on_pclk(core_reset_on_pclk),
    .paddr(paddr[11:2]),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata[3:0]),
    .pstrb(pstrb[0]),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .clk(clk),
    .reset(reset),
    .apb_reset_on_clk(apb_reset_on_clk),
    .window_end(window_end),
    .cube_passes(cube_passes),
    .cube_overrun(cube_overrun),
    .cube_converged(cube_converged),
    .cube_recent(cube_recent),
    .cube_corrections(cube_corrections),
    .cube_load_end(cube_load_end),
    .cube_first_end(cube_first_end),
    .cube_passes_end(cube_passes_end),
    .cube_queue_peak(cube_queue_peak),
    .framing_error(framing_error),
    .cfg_pass_limit(cfg_pass_limit)
  );

  // The scan chains are stitched after placement and drive scan_out then.
  // test_mode is read by no logic: resets are synchronous and every clock
  // gate takes scan_en, so test needs no bypass.
  assign scan_out = '0;

endmodule
