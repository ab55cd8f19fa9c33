// ======================================================================
// dcmp_register_block.sv   register map, counters and error capture
// ======================================================================

module dcmp_register_block (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_enable,

  // Crossing from the register port
  input  logic        request_level,
  input  logic        access_write,
  input  logic [13:0] access_address,
  input  logic [9:0]  access_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,

  // Cache invalidation
  output logic        invalidate_valid,
  output logic        invalidate_all,
  output logic [7:0]  invalidate_set,

  // Events
  input  logic        hit,
  input  logic        miss,
  input  logic        page_done,
  input  logic        page_failed,
  input  logic [2:0]  page_kind,
  input  logic [3:0]  page_lanes,
  input  logic [15:0] page_tag,
  input  logic        accepted,
  input  logic        returned,

  // Lane statistics
  input  logic [3:0]  stat_copy_window [4],
  input  logic [10:0] stat_decode_cycles [4],
  input  logic        stat_done [4],
  input  logic        stat_error [4]
);

  // ------------------------------------------------------------------
  // Map
  // ------------------------------------------------------------------

  localparam logic [3:0] ID          = 4'd0;
  localparam logic [3:0] STATUS      = 4'd1;
  localparam logic [3:0] INVALIDATE  = 4'd2;
  localparam logic [3:0] PAGES       = 4'd3;
  localparam logic [3:0] HITS        = 4'd4;
  localparam logic [3:0] MISSES      = 4'd5;
  localparam logic [3:0] ERRORS      = 4'd6;
  localparam logic [3:0] ERROR_INFO  = 4'd7;
  localparam logic [3:0] COPY_WINDOW = 4'd8;
  localparam logic [3:0] CYCLES_01   = 4'd9;
  localparam logic [3:0] CYCLES_23   = 4'd10;

  localparam logic [31:0] ID_VALUE = 32'h4443_4D50;

  // ------------------------------------------------------------------
  // Request crossing
  // ------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    ACCESS,
    ACK
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        capture;
  logic        write_q;
  logic [13:0] address_q;
  logic [9:0]  wdata_q;

  dcmp_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_level),
    .data_out (request_sync)
  );

  // The request fields are held on reg_clk while the request level is
  // high, and are taken only on the synchronized level. No access starts
  // while the core reset is asserted, before the fan-out stages act.
  assign capture = (state == IDLE) & request_sync & core_enable;

  always_ff @(posedge clk) begin
    if (capture) begin
      write_q   <= access_write;
      address_q <= access_address;
      wdata_q   <= access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= ACCESS;
        end
        ACCESS: begin
          state <= ACK;
        end
        ACK: begin
          if (~request_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The acknowledge crosses to reg_clk, so it comes from its own flop and
  // not from a decode of the state, which could glitch between DECODE and
  // ACCESS. It is high exactly while the state is ACK.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= (state == ACCESS) | ((state == ACK) & request_sync);
    end
  end

  // ------------------------------------------------------------------
  // Access decode
  // ------------------------------------------------------------------

  // The address is decoded into one-hot flops a cycle ahead, so the clear
  // strobes and the read select come from flops.
  logic [10:0] target;
  logic        perform;
  logic        write_strobe;

  always_ff @(posedge clk) begin
    for (int offset = 0; offset < 11; offset++) begin
      target[offset] <= (address_q == offset[13:0]);
    end
  end

  assign perform      = (state == ACCESS);
  assign write_strobe = perform & write_q;

  logic clear_pages;
  logic clear_hits;
  logic clear_misses;
  logic clear_errors;
  logic clear_info;
  logic clear_window;
  logic clear_cycles_01;
  logic clear_cycles_23;

  assign clear_pages     = write_strobe & target[PAGES];
  assign clear_hits      = write_strobe & target[HITS];
  assign clear_misses    = write_strobe & target[MISSES];
  assign clear_errors    = write_strobe & target[ERRORS];
  assign clear_info      = write_strobe & target[ERROR_INFO] & wdata_q[9];
  assign clear_window    = write_strobe & target[COPY_WINDOW];
  assign clear_cycles_01 = write_strobe & target[CYCLES_01];
  assign clear_cycles_23 = write_strobe & target[CYCLES_23];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_valid <= 1'b0;
    end else begin
      invalidate_valid <= write_strobe & target[INVALIDATE];
    end
  end

  always_ff @(posedge clk) begin
    invalidate_all <= wdata_q[8];
    invalidate_set <= wdata_q[7:0];
  end

  // ------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------

  logic [31:0] pages;
  logic [31:0] hits;
  logic [31:0] misses;
  logic [31:0] errors;

  dcmp_event_counter u_pages (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear_pages),
    .event_valid (page_done),
    .count       (pages)
  );

  dcmp_event_counter u_hits (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear_hits),
    .event_valid (hit),
    .count       (hits)
  );

  dcmp_event_counter u_misses (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear_misses),
    .event_valid (miss),
    .count       (misses)
  );

  dcmp_event_counter u_errors (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear_errors),
    .event_valid (page_done & page_failed),
    .count       (errors)
  );

  // ------------------------------------------------------------------
  // Requests in the block
  // ------------------------------------------------------------------

  // Accepted and not yet returned whole. The one being returned is not
  // counted as queued.
  logic [3:0] outstanding;
  logic [2:0] queued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
    end else begin
      outstanding <= outstanding + {3'd0, accepted} - {3'd0, returned};
    end
  end

  always_comb begin
    if (outstanding > 4'd7) begin
      queued = 3'd7;
    end else if (outstanding == 4'd0) begin
      queued = 3'd0;
    end else begin
      queued = outstanding[2:0] - 3'd1;
    end
  end

  // ------------------------------------------------------------------
  // Error capture
  // ------------------------------------------------------------------

  logic        info_valid;
  logic [2:0]  info_kind;
  logic [3:0]  info_lanes;
  logic [15:0] info_tag;
  logic        info_capture;

  assign info_capture = page_done & page_failed & (~info_valid | clear_info);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_valid <= 1'b0;
      info_kind  <= 3'd0;
      info_lanes <= 4'd0;
      info_tag   <= 16'd0;
    end else if (info_capture) begin
      info_valid <= 1'b1;
      info_kind  <= page_kind;
      info_lanes <= page_lanes;
      info_tag   <= page_tag;
    end else if (clear_info) begin
      info_valid <= 1'b0;
      info_kind  <= 3'd0;
      info_lanes <= 4'd0;
      info_tag   <= 16'd0;
    end
  end

  // ------------------------------------------------------------------
  // Lane statistics
  // ------------------------------------------------------------------

  logic [3:0]  window_sample [4];
  logic [10:0] cycles_sample [4];
  logic        done_sample [4];
  logic        end_sample [4];
  logic [3:0]  window_previous [4];
  logic        window_update [4];
  logic [3:0]  window_max [4];
  logic [10:0] cycles_max [4];
  logic        clear_cycles [4];

  assign clear_cycles[0] = clear_cycles_01;
  assign clear_cycles[1] = clear_cycles_01;
  assign clear_cycles[2] = clear_cycles_23;
  assign clear_cycles[3] = clear_cycles_23;

  // Lane outputs are registered in the spine before the compare. A lane's
  // round trip is 4 cycles (near) or 5 (far) by the design specification,
  // section 5.1, so its bits 1 and 3 are constant 0 and its netlist ties
  // them off; the spine samples bits 2 and 0 only and keeps no register on
  // a tied lane pin.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      window_sample[lane] <= {1'b0, stat_copy_window[lane][2], 1'b0, stat_copy_window[lane][0]};
      cycles_sample[lane] <= stat_decode_cycles[lane];
    end
  end

  // A lane holds the round trip of its latest far match and gives no
  // strobe with it. The value is taken when it changes and at the end of
  // every sub-block, with or without a decode error, so a clear is not
  // undone by a value held from before.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      window_update[lane] = (window_sample[lane] != window_previous[lane]) | end_sample[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        done_sample[lane]     <= 1'b0;
        end_sample[lane]      <= 1'b0;
        window_previous[lane] <= 4'd0;
        window_max[lane]      <= 4'd0;
        cycles_max[lane]      <= 11'd0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        done_sample[lane]     <= stat_done[lane];
        end_sample[lane]      <= stat_done[lane] | stat_error[lane];
        window_previous[lane] <= window_sample[lane];
        if (clear_window) begin
          window_max[lane] <= 4'd0;
        end else if (window_update[lane] & (window_sample[lane] > window_max[lane])) begin
          window_max[lane] <= window_sample[lane];
        end
        if (clear_cycles[lane]) begin
          cycles_max[lane] <= 11'd0;
        end else if (done_sample[lane] & (cycles_sample[lane] > cycles_max[lane])) begin
          cycles_max[lane] <= cycles_sample[lane];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (target[ID]) begin
      read_value = read_value | ID_VALUE;
    end
    if (target[STATUS]) begin
      read_value = read_value | {28'd0, queued, (outstanding != 4'd0)};
    end
    if (target[PAGES]) begin
      read_value = read_value | pages;
    end
    if (target[HITS]) begin
      read_value = read_value | hits;
    end
    if (target[MISSES]) begin
      read_value = read_value | misses;
    end
    if (target[ERRORS]) begin
      read_value = read_value | errors;
    end
    if (target[ERROR_INFO]) begin
      read_value = read_value | {info_valid, info_kind, info_lanes, 8'd0, info_tag};
    end
    if (target[COPY_WINDOW]) begin
      read_value = read_value | {16'd0, window_max[3], window_max[2], window_max[1], window_max[0]};
    end
    if (target[CYCLES_01]) begin
      read_value = read_value | {5'd0, cycles_max[1], 5'd0, cycles_max[0]};
    end
    if (target[CYCLES_23]) begin
      read_value = read_value | {5'd0, cycles_max[3], 5'd0, cycles_max[2]};
    end
  end

  // Held until the next access, so the port can take it at any time after
  // the acknowledge crosses
  always_ff @(posedge clk) begin
    if (perform) begin
      core_rdata <= write_q ? 32'd0 : read_value;
    end
  end

endmodule
