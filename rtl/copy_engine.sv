// Copy of the x and y syndromes from the arriving stores into the decode
// stores. The engine follows one cube at a time: it reads a word once the
// y store holds it, skips the cycles in which either store is written, and
// reads only while the decode stores are free. Once a newer cube starts,
// the cube being copied is the older one, and only writes not marked as
// the latest cube's count for it. After the last write copy_done is held
// until copy_ack; a cube dropped while followed restarts the copy.
module copy_engine (
  input  logic             clk,
  input  logic             reset,
  input  logic             xy_free,
  input  logic             copy_ack,
  input  logic             cube_start,
  input  logic             cube_drop,
  input  logic             x_write,
  input  logic             y_write,
  input  logic [7:0]       y_write_address,
  input  logic             y_write_latest,
  input  logic [127:0]     x_read_data,
  input  logic [127:0]     y_read_data,
  output logic             copy_read,
  output logic [7:0]       copy_address,
  output logic             copy_done,
  output logic [3:0]       xs_wr_valid,
  output logic [3:0][6:0]  xs_wr_address,
  output logic [3:0][63:0] xs_wr_data,
  output logic [3:0]       ys_wr_valid,
  output logic [3:0][6:0]  ys_wr_address,
  output logic [3:0][63:0] ys_wr_data
);

  typedef enum logic [1:0] {
    COPY_WAIT,
    COPY_FOLLOW,
    COPY_DONE
  } copy_state_t;

  copy_state_t state;
  logic        older;
  logic [8:0]  older_words;
  logic [8:0]  latest_words;
  logic        latest_open;
  logic [8:0]  read_count;
  logic [8:0]  available;
  logic [8:0]  written_words;
  logic        newer_open;
  logic        stores_free;
  logic        read_valid;
  logic [7:0]  read_word;
  logic [3:0]  write_valid;
  logic [6:0]  write_address;
  logic        pipe_busy;
  logic        event_start;
  logic        event_drop;
  logic        event_write;
  logic [7:0]  event_address;
  logic        event_latest;

  // Arrival events are taken one cycle late, all of them, so that their
  // order is kept. Only the store-port strobes that gate a read are live.
  always_ff @(posedge clk) begin
    if (reset) begin
      event_start <= 1'b0;
      event_drop <= 1'b0;
      event_write <= 1'b0;
    end else begin
      event_start <= cube_start;
      event_drop <= cube_drop;
      event_write <= y_write;
    end
  end

  always_ff @(posedge clk) begin
    event_address <= y_write_address;
    event_latest <= y_write_latest;
  end

  // words of the latest cube in the y store
  always_ff @(posedge clk) begin
    if (reset) begin
      latest_words <= 9'd0;
      latest_open <= 1'b0;
    end else begin
      if (event_start || event_drop) begin
        latest_words <= 9'd0;
      end else if (event_write && event_latest) begin
        latest_words <= latest_words + 9'd1;
      end

      if (event_start) begin
        latest_open <= 1'b1;
      end else if (event_drop) begin
        latest_open <= 1'b0;
      end
    end
  end

  // decode stores free, registered
  always_ff @(posedge clk) begin
    if (reset) begin
      stores_free <= 1'b0;
    end else begin
      stores_free <= xy_free;
    end
  end

  // read issue
  assign available = older ? older_words : latest_words;
  assign written_words = {1'b0, event_address} + 9'd1;
  assign copy_read = (state == COPY_FOLLOW) && !read_count[8] && (read_count < available)
                     && stores_free && !x_write && !y_write;
  assign copy_address = read_count[7:0];
  assign newer_open = (older || event_start) && (event_start || (latest_open && !event_drop));
  assign pipe_busy = read_valid || (write_valid != 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= COPY_WAIT;
      older <= 1'b0;
      older_words <= 9'd0;
      read_count <= 9'd0;
    end else begin
      case (state)
        COPY_WAIT: begin
          if (event_start) begin
            state <= COPY_FOLLOW;
            older <= 1'b0;
            read_count <= 9'd0;
          end
        end

        COPY_FOLLOW: begin
          if (!older && event_drop) begin
            read_count <= 9'd0;
            if (!event_start) begin
              state <= COPY_WAIT;
            end
          end else begin
            // a newer cube starts behind the one being copied
            if (!older && event_start) begin
              older <= 1'b1;
              older_words <= (event_write && event_latest) ? written_words : latest_words;
            end else if (older && event_write && !event_latest && !older_words[8]) begin
              older_words <= written_words;
            end

            if (copy_read) begin
              read_count <= read_count + 9'd1;
            end

            if (read_count[8] && !pipe_busy) begin
              state <= COPY_DONE;
            end
          end
        end

        default: begin
          if (copy_ack) begin
            older <= 1'b0;
            read_count <= 9'd0;
            state <= newer_open ? COPY_FOLLOW : COPY_WAIT;
          end else if (event_start) begin
            older <= 1'b1;
          end
        end
      endcase
    end
  end

  assign copy_done = state == COPY_DONE;

  // read pipeline: macro, then the read register beside it
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      write_valid <= 4'd0;
    end else begin
      read_valid <= copy_read;
      write_valid <= {{2{read_valid && read_word[0]}}, {2{read_valid && !read_word[0]}}};
    end
  end

  always_ff @(posedge clk) begin
    read_word <= copy_address;
    write_address <= read_word[7:1];
  end

  // word w holds entries 2w and 2w+1
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      xs_wr_valid[bank] = write_valid[bank];
      ys_wr_valid[bank] = write_valid[bank];
      xs_wr_address[bank] = write_address;
      ys_wr_address[bank] = write_address;
      for (int slot = 0; slot < 8; slot++) begin
        xs_wr_data[bank][8 * slot +: 8] = {1'b0, x_read_data[64 * (bank % 2) + 8 * slot +: 7]};
        ys_wr_data[bank][8 * slot +: 8] = {1'b0, y_read_data[64 * (bank % 2) + 8 * slot +: 7]};
      end
    end
  end

  // Assertions judge nothing before reset has acted. The flag takes an
  // initial value instead of a reset because it must be known before the
  // first reset, and synthesis drops it because only assertions read it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // the first pass takes the stores in the cycle of its acknowledge
  ack_takes_stores: assert property (@(posedge clk) disable iff (reset || !reset_seen) !(copy_ack && xy_free));
  ack_after_done: assert property (@(posedge clk) disable iff (reset || !reset_seen) !copy_ack || copy_done);

endmodule
