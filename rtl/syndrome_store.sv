// Line-syndrome store of one axis: four banks of 128 entries, each entry
// holding the syndromes of eight lines. In its own pass it feeds the lanes
// and takes their zeroing write-backs; in the other axes' passes it takes
// crossing updates from the first or the second update set.
module syndrome_store
  import fec3d_pkg::*;
#(
  parameter int LANES = 32,
  parameter int STEP_W = 7
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic flush,

  // lane reads in the pass axis
  input  logic read_enable,
  input  logic read_valid,
  input  logic [STEP_W-1:0] read_step,
  output logic [3:0][63:0] read_data,

  // crossing updates
  input  logic update_enable,
  input  logic update_second,
  input  logic [3:0] first_valid,
  input  logic [3:0][15:0] first_payload,
  input  logic [3:0] second_valid,
  input  logic [3:0][15:0] second_payload,

  // zeroing write-back
  input  logic writeback_valid,
  input  logic [STEP_W-1:0] writeback_step,
  input  logic [LANES-1:0] lane_corrected,

  // load path
  input  logic [3:0] load_valid,
  input  logic [3:0][6:0] load_address,
  input  logic [3:0][63:0] load_data,

  // lines of odd parity, cleared at the barrier of this axis's pass
  input  logic odd_clear,
  output logic [12:0] odd_lines,

  output logic busy
);

  localparam int ENTRIES_PER_STEP = LANES / 8;

  logic [3:0] bank_busy;
  logic [3:0] parity_rise;
  logic [3:0] parity_fall;
  logic [5:0] load_odd;
  logic [5:0] load_odd_registered;
  logic load_restart;
  logic load_restart_registered;
  logic [2:0] rise_count;
  logic [2:0] fall_count;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic bank_read;
    logic bank_writeback;
    logic [7:0] slots;
    logic writeback_registered;
    logic [6:0] writeback_address;
    logic [7:0] writeback_slots;
    logic update_valid;
    logic [15:0] update_payload;

    // with 16 lanes, banks 0 and 1 are read at even steps, 2 and 3 at odd
    if (ENTRIES_PER_STEP == 4) begin : g_all_banks
      assign bank_read = read_valid;
      assign bank_writeback = writeback_valid;
    end else begin : g_bank_pairs
      assign bank_read = read_valid && read_step[0] == 1'(bank / 2);
      assign bank_writeback = writeback_valid && writeback_step[0] == 1'(bank / 2);
    end

    // corrected lines of this bank's entry
    always_comb begin
      for (int slot = 0; slot < 8; slot++) begin
        slots[slot] = lane_corrected[8 * (bank % ENTRIES_PER_STEP) + slot];
      end
    end

    always_ff @(posedge clk) begin
      if (reset || flush) begin
        writeback_registered <= 1'b0;
      end else begin
        writeback_registered <= read_enable && bank_writeback && slots != 8'd0;
      end
    end

    always_ff @(posedge clk) begin
      writeback_address <= writeback_step[STEP_W-1 -: 7];
      writeback_slots <= slots;
    end

    // update source
    assign update_valid = update_second ? second_valid[bank] : first_valid[bank];
    assign update_payload = update_second ? second_payload[bank] : first_payload[bank];

    syndrome_bank u_bank (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .flush(flush),
      .read_valid(read_enable && bank_read),
      .read_address(read_step[STEP_W-1 -: 7]),
      .read_data(read_data[bank]),
      .update_mode(update_enable),
      .update_valid(update_valid),
      .update_payload(update_payload),
      .writeback_valid(writeback_registered),
      .writeback_address(writeback_address),
      .writeback_slots(writeback_slots),
      .load_valid(load_valid[bank]),
      .load_address(load_address[bank]),
      .load_data(load_data[bank]),
      .parity_rise(parity_rise[bank]),
      .parity_fall(parity_fall[bank]),
      .busy(bank_busy[bank])
    );
  end

  assign busy = bank_busy != 4'd0;

  // Odd-parity lines. A load writes the whole store in address order, so
  // its write of entry 0 starts the count again; a copy that restarts
  // begins there too.
  always_comb begin
    load_odd = 6'd0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int slot = 0; slot < 8; slot++) begin
        load_odd = load_odd + 6'(load_valid[bank] && load_data[bank][8 * slot + 6]);
      end
    end
  end

  assign load_restart = load_valid[0] && load_address[0] == 7'd0;

  always_comb begin
    rise_count = 3'd0;
    fall_count = 3'd0;
    for (int bank = 0; bank < 4; bank++) begin
      rise_count = rise_count + 3'(parity_rise[bank]);
      fall_count = fall_count + 3'(parity_fall[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_odd_registered <= 6'd0;
      load_restart_registered <= 1'b0;
      odd_lines <= 13'd0;
    end else begin
      load_odd_registered <= load_odd;
      load_restart_registered <= load_restart;
      if (odd_clear) begin
        odd_lines <= 13'd0;
      end else if (load_restart_registered) begin
        odd_lines <= 13'(load_odd_registered);
      end else begin
        odd_lines <= odd_lines + 13'(load_odd_registered) + 13'(rise_count) - 13'(fall_count);
      end
    end
  end

endmodule
