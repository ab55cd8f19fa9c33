// ======================================================================
// dcmp_header_cache.sv   direct-mapped page header cache
// ======================================================================

module dcmp_header_cache (
  input  logic        clk,
  input  logic        rst_n,

  // Request queue head
  input  logic        request_valid,
  input  logic [15:0] request_tag,
  input  logic [35:0] request_slot,
  input  logic [5:0]  request_line,
  output logic        request_pop,

  // Invalidation from the register block
  input  logic        invalidate_valid,
  input  logic        invalidate_all,
  input  logic [7:0]  invalidate_set,

  // Header fetch
  output logic        fetch_valid,
  output logic [35:0] fetch_slot,
  input  logic        fetch_accept,
  input  logic        fill_valid,
  input  logic [63:0] fill_data,

  // Looked-up page to dispatch
  output logic        page_valid,
  input  logic        page_ready,
  output logic [15:0] page_tag,
  output logic [35:0] page_slot,
  output logic [5:0]  page_line,
  output logic [63:0] page_header,
  output logic [12:0] page_length [4],
  output logic        page_error,

  output logic        hit,
  output logic        miss
);

  typedef enum logic [3:0] {
    IDLE,
    READ,
    COMPARE,
    DECIDE,
    FETCH,
    FILL,
    LENGTH,
    CHECK,
    DONE
  } state_t;

  state_t      state;
  logic [15:0] tag_q;
  logic [35:0] slot_q;
  logic [5:0]  line_q;
  logic [7:0]  index;
  logic        start;

  assign start       = (state == IDLE) & request_valid;
  assign request_pop = start;
  assign index       = slot_q[7:0];

  // ------------------------------------------------------------------
  // Arrays
  // ------------------------------------------------------------------

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] tag_read;
  logic [63:0] header_read;
  logic [31:0] tag_read_q;
  logic [63:0] header_read_q;
  logic        write_back;

  // Lookups read at the queue head's set, fills write back from flops
  assign ram_enable  = start | write_back;
  assign ram_write   = write_back;
  assign ram_address = start ? request_slot[7:0] : index;

  dcmp_tag_ram u_tag_ram (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   ({4'd0, slot_q[35:8]}),
    .read_data    (tag_read)
  );

  dcmp_header_ram u_header_ram (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (page_header),
    .read_data    (header_read)
  );

  always_ff @(posedge clk) begin
    tag_read_q    <= tag_read;
    header_read_q <= header_read;
  end

  // ------------------------------------------------------------------
  // Valid bits
  // ------------------------------------------------------------------

  logic [255:0] valid_bits;
  logic         valid_read_q;
  logic         cancel;
  logic         set_match;

  assign set_match = invalidate_valid & (invalidate_all | (invalidate_set == index));

  // An invalidation that meets a fill, even in the write-back cycle,
  // leaves the set invalid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_bits <= '0;
    end else begin
      for (int set = 0; set < 256; set++) begin
        if (invalidate_valid & (invalidate_all | (invalidate_set == set[7:0]))) begin
          valid_bits[set] <= 1'b0;
        end else if (write_back & ~cancel & (index == set[7:0])) begin
          valid_bits[set] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    valid_read_q <= valid_bits[index];
  end

  // ------------------------------------------------------------------
  // Lookup and fill
  // ------------------------------------------------------------------

  logic tag_match;
  logic match_q;

  assign tag_match = valid_read_q & (tag_read_q == {4'd0, slot_q[35:8]});

  // The compare gets a cycle of its own, ahead of the header and state
  // flops that it selects
  always_ff @(posedge clk) begin
    match_q <= tag_match;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tag_q  <= request_tag;
      slot_q <= request_slot;
      line_q <= request_line;
    end
  end

  // The header is taken before the compare is known, because the read
  // register holds the macro's word only in COMPARE. A miss overwrites it
  // with the fill.
  always_ff @(posedge clk) begin
    if (state == COMPARE) begin
      page_header <= header_read_q;
    end else if ((state == FILL) & fill_valid) begin
      page_header <= fill_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      fetch_valid <= 1'b0;
      write_back  <= 1'b0;
      cancel      <= 1'b0;
      hit         <= 1'b0;
      miss        <= 1'b0;
    end else begin
      hit        <= 1'b0;
      miss       <= 1'b0;
      write_back <= 1'b0;

      if (start) begin
        cancel <= 1'b0;
      end else if (set_match) begin
        cancel <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
          end
        end
        READ: begin
          state <= COMPARE;
        end
        COMPARE: begin
          state <= DECIDE;
        end
        DECIDE: begin
          if (match_q) begin
            hit   <= 1'b1;
            state <= LENGTH;
          end else begin
            miss        <= 1'b1;
            fetch_valid <= 1'b1;
            state       <= FETCH;
          end
        end
        FETCH: begin
          if (fetch_accept) begin
            fetch_valid <= 1'b0;
            state       <= FILL;
          end
        end
        FILL: begin
          if (fill_valid) begin
            write_back <= 1'b1;
            state      <= LENGTH;
          end
        end
        LENGTH: begin
          state <= CHECK;
        end
        CHECK: begin
          state <= DONE;
        end
        DONE: begin
          if (page_ready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign fetch_slot = slot_q;

  // ------------------------------------------------------------------
  // Header checks
  // ------------------------------------------------------------------

  logic [11:0] end_offset [4];
  logic [11:0] start_offset [4];
  logic [3:0]  raw;
  logic [12:0] length_q [4];
  logic        reserved_q;
  logic [3:0]  bad;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      end_offset[lane] = page_header[12*lane +: 12];
    end
    start_offset[0] = 12'd8;
    start_offset[1] = end_offset[0];
    start_offset[2] = end_offset[1];
    start_offset[3] = end_offset[2];
  end

  assign raw = page_header[51:48];

  // Lengths are 13-bit two's complement, so bit 12 flags an end offset
  // below its start
  always_ff @(posedge clk) begin
    if (state == LENGTH) begin
      for (int lane = 0; lane < 4; lane++) begin
        length_q[lane] <= {1'b0, end_offset[lane]} - {1'b0, start_offset[lane]};
      end
      reserved_q <= (page_header[63:52] != 12'd0);
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (length_q[lane][12]) begin
        bad[lane] = 1'b1;
      end else if (raw[lane]) begin
        bad[lane] = (length_q[lane][11:0] != 12'd1024);
      end else begin
        bad[lane] = (length_q[lane][11:0] > 12'd1024);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      page_error <= reserved_q | (bad != 4'd0);
    end
  end

  // ------------------------------------------------------------------
  // Result
  // ------------------------------------------------------------------

  assign page_valid  = (state == DONE);
  assign page_tag    = tag_q;
  assign page_slot   = slot_q;
  assign page_line   = line_q;
  assign page_length = length_q;

endmodule
