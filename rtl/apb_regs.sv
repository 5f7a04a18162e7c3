// APB4 registers of the block, the interrupt and the crossings between pclk
// and the core clock. Read data and pslverr are registered while psel is
// high, so they come from flops in the access phase; writes act on the
// edge that completes the access. Each crossing is cleared on both sides by
// either domain's reset, taken through that side's own synchroniser.
module apb_regs #(
  parameter int LANES = 32
) (
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        core_reset_on_pclk,
  input  logic [11:2] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [3:0]  pwdata,
  input  logic        pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  input  logic        clk,
  input  logic        reset,
  input  logic        apb_reset_on_clk,
  input  logic        window_end,
  input  logic [3:0]  cube_passes,
  input  logic        cube_overrun,
  input  logic        cube_converged,
  input  logic        cube_recent,
  input  logic [15:0] cube_corrections,
  input  logic [10:0] cube_load_end,
  input  logic [10:0] cube_first_end,
  input  logic [10:0] cube_passes_end,
  input  logic [7:0]  cube_queue_peak,
  input  logic        framing_error,
  output logic [3:0]  cfg_pass_limit
);

  localparam logic [7:0] REVISION = 8'h0A;
  localparam logic [3:0] PASSES_PER_WINDOW = 4'(3 * LANES / 8);
  localparam int RESULT_W = 64;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDRESS_CUBES = 12'h014;
  localparam logic [11:0] ADDRESS_OVERRUNS = 12'h018;
  localparam logic [11:0] ADDRESS_FRAMING = 12'h01C;
  localparam logic [11:0] ADDRESS_LAST_CUBE = 12'h020;
  localparam logic [11:0] ADDRESS_UNCONVERGED = 12'h024;
  localparam logic [11:0] ADDRESS_LAST_TIMING = 12'h028;
  localparam logic [11:0] ADDRESS_LAST_END = 12'h02C;

  logic [11:0]         address;
  logic                crossing_reset_clk;
  logic                crossing_reset_pclk;
  logic                write_access;
  logic                ctrl_write;
  logic                irq_status_write;
  logic                irq_enable_write;
  logic [3:0]          pass_limit;
  logic [2:0]          irq_status;
  logic [2:0]          irq_enable;
  logic [2:0]          irq_clear;
  logic [2:0]          irq_events;
  logic                ctrl_busy;
  logic                core_ready;
  logic [31:0]         cubes;
  logic [15:0]         overruns;
  logic [15:0]         framing_errors;
  logic                cubes_changing;
  logic                overruns_changing;
  logic                framing_changing;
  logic [2:0]          event_first;
  logic [2:0]          event_second;
  logic [2:0]          event_third;
  logic [RESULT_W-1:0] cube_result;
  logic [RESULT_W-1:0] last_result;
  logic [31:0]         read_data;
  logic                address_mapped;

  assign address = {paddr, 2'b00};

  // crossing resets
  assign crossing_reset_clk = reset | apb_reset_on_clk;
  assign crossing_reset_pclk = apb_reset | core_reset_on_pclk;

  // The APB domain's own reset stalls the bus; pready drops on the reset
  // flop itself, so no access completes on an edge that the reset owns.
  assign pready = ~apb_reset;

  // write decode
  assign write_access = psel & penable & pready & pwrite;
  assign ctrl_write = write_access & pstrb & (address == ADDRESS_CTRL);
  assign irq_status_write = write_access & pstrb & (address == ADDRESS_IRQ_STATUS);
  assign irq_enable_write = write_access & pstrb & (address == ADDRESS_IRQ_ENABLE);

  // CTRL
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      pass_limit <= PASSES_PER_WINDOW;
    end else if (ctrl_write) begin
      pass_limit <= pwdata;
    end
  end

  config_handshake #(
    .WIDTH(4),
    .RESET_VALUE(PASSES_PER_WINDOW)
  ) u_config_handshake (
    .pclk(pclk),
    .pclk_side_reset(crossing_reset_pclk),
    .value(pass_limit),
    .value_written(ctrl_write),
    .busy(ctrl_busy),
    .clk(clk),
    .clk_side_reset(crossing_reset_clk),
    .core_value(cfg_pass_limit)
  );

  // core ready
  core_ready_crossing u_core_ready_crossing (
    .clk(clk),
    .reset(reset),
    .pclk(pclk),
    .pclk_side_reset(crossing_reset_pclk),
    .core_ready(core_ready)
  );

  // event counts
  gray_count_crossing #(
    .WIDTH(32)
  ) u_cubes_crossing (
    .clk(clk),
    .clk_side_reset(crossing_reset_clk),
    .increment(window_end),
    .pclk(pclk),
    .pclk_side_reset(crossing_reset_pclk),
    .count(cubes),
    .count_changing(cubes_changing)
  );

  gray_count_crossing #(
    .WIDTH(16)
  ) u_overruns_crossing (
    .clk(clk),
    .clk_side_reset(crossing_reset_clk),
    .increment(window_end & cube_overrun),
    .pclk(pclk),
    .pclk_side_reset(crossing_reset_pclk),
    .count(overruns),
    .count_changing(overruns_changing)
  );

  gray_count_crossing #(
    .WIDTH(16)
  ) u_framing_crossing (
    .clk(clk),
    .clk_side_reset(crossing_reset_clk),
    .increment(framing_error),
    .pclk(pclk),
    .pclk_side_reset(crossing_reset_pclk),
    .count(framing_errors),
    .count_changing(framing_changing)
  );

  // last cube result
  assign cube_result = {
    cube_queue_peak,
    cube_passes_end,
    cube_first_end,
    cube_load_end,
    cube_corrections,
    cube_recent,
    cube_converged,
    cube_overrun,
    cube_passes
  };

  result_crossing #(
    .WIDTH(RESULT_W)
  ) u_result_crossing (
    .clk(clk),
    .clk_side_reset(crossing_reset_clk),
    .load(window_end),
    .result(cube_result),
    .pclk(pclk),
    .pclk_side_reset(crossing_reset_pclk),
    .capture(cubes_changing),
    .captured(last_result)
  );

  // When the other domain's reset clears a count, the pclk copy can see
  // the drop up to two pclk edges before that reset acts on the pclk side.
  // Events therefore pass three stages, which the reset empties; the third
  // leaves one pclk period for skew between the two reset synchronisers.
  always_ff @(posedge pclk) begin
    if (crossing_reset_pclk) begin
      event_first <= '0;
      event_second <= '0;
      event_third <= '0;
    end else begin
      event_first <= {framing_changing, overruns_changing, cubes_changing};
      event_second <= event_first;
      event_third <= event_second;
    end
  end

  // interrupt status and enable
  assign irq_events = event_third;
  assign irq_clear = irq_status_write ? pwdata[2:0] : 3'b000;

  // An event in the cycle of a clearing write wins, so the bit stays set.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      if (irq_enable_write) begin
        irq_enable <= pwdata[2:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // read mux
  always_comb begin
    read_data = '0;
    address_mapped = 1'b1;
    case (address)
      ADDRESS_ID: read_data = {16'hFEC3, REVISION, 8'(LANES)};
      ADDRESS_CTRL: read_data[3:0] = pass_limit;
      ADDRESS_STATUS: read_data[1:0] = {ctrl_busy, core_ready};
      ADDRESS_IRQ_STATUS: read_data[2:0] = irq_status;
      ADDRESS_IRQ_ENABLE: read_data[2:0] = irq_enable;
      ADDRESS_CUBES: read_data = cubes;
      ADDRESS_OVERRUNS: read_data[15:0] = overruns;
      ADDRESS_FRAMING: read_data[15:0] = framing_errors;
      ADDRESS_LAST_CUBE: read_data = {last_result[22:7], 9'b0, last_result[6:0]};
      ADDRESS_UNCONVERGED: read_data = '0;
      ADDRESS_LAST_TIMING: read_data = {5'b0, last_result[44:34], 5'b0, last_result[33:23]};
      ADDRESS_LAST_END: read_data = {8'b0, last_result[63:56], 5'b0, last_result[55:45]};
      default: address_mapped = 1'b0;
    endcase
  end

  // registered read data and error
  always_ff @(posedge pclk) begin
    if (psel) begin
      prdata <= read_data;
      pslverr <= ~address_mapped;
    end else begin
      prdata <= '0;
      pslverr <= 1'b0;
    end
  end

endmodule
