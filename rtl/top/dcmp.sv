// ======================================================================
// dcmp.sv   page decompressor top level
// ======================================================================

module dcmp #(
  // Lines of a page, 0 to 16, that every lane starts before the next
  // page's commands pass the command gate, and line registers of the
  // return buffer beyond its 64 register-file slots, 1 to 16
  parameter int GATE_LINES  = 10,
  parameter int STORE_LINES = 10
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [63:0]  host_req_data,

  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [511:0] host_rsp_data,
  output logic [15:0]  host_rsp_tag,
  output logic [5:0]   host_rsp_line,
  output logic         host_rsp_last,
  output logic         host_rsp_error,

  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic [42:0]  mem_req_addr,
  output logic [4:0]   mem_req_beats,
  output logic [2:0]   mem_req_id,

  input  logic         mem_rsp_valid,
  output logic         mem_rsp_ready,
  input  logic [255:0] mem_rsp_data,
  input  logic [2:0]   mem_rsp_id,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==================================================================
  // Resets
  // ==================================================================

  logic core_reset_n;
  logic reg_reset_n;

  dcmp_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  // The port gates at the west and east edges get their own
  // synchronizers, placed beside the pins, so that each gate's enable is
  // a short local path and not a net across the die.
  logic host_port_enable;
  logic memory_port_enable;

  dcmp_reset_sync u_host_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (host_port_enable)
  );

  dcmp_reset_sync u_memory_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (memory_port_enable)
  );

  // The core reset seen on reg_clk, asserted at once, so the register
  // port never acknowledges while the core is in reset
  logic core_ready_reg;

  dcmp_reset_sync u_core_reset_reg_sync (
    .clk         (reg_clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_ready_reg)
  );

  dcmp_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .reset_in_n  (reg_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (reg_reset_n)
  );

  // Fan-out stages
  logic       core_stage_n;
  logic       queue_rst_n;
  logic       cache_rst_n;
  logic       dispatch_rst_n;
  logic       fetch_rst_n;
  logic       return_rst_n;
  logic       control_rst_n;
  logic [3:0] lane_rst_n;
  logic       port_rst_n;

  always_ff @(posedge clk) begin
    core_stage_n <= core_reset_n;
  end

  // The stage registers hold equal values, and keep stops synthesis from
  // merging them into one flop that would drive every reset of the top.
  (* keep *)
  always_ff @(posedge clk) begin
    queue_rst_n    <= core_stage_n;
    cache_rst_n    <= core_stage_n;
    dispatch_rst_n <= core_stage_n;
    fetch_rst_n    <= core_stage_n;
    return_rst_n   <= core_stage_n;
    control_rst_n  <= core_stage_n;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    (* keep *)
    always_ff @(posedge clk) begin
      lane_rst_n[lane] <= core_stage_n;
    end
  end

  always_ff @(posedge reg_clk) begin
    port_rst_n <= reg_reset_n;
  end

  // ==================================================================
  // Host request
  // ==================================================================

  logic        queue_ready_q;
  logic        head_valid;
  logic [15:0] head_tag;
  logic [35:0] head_slot;
  logic [5:0]  head_line;
  logic        head_pop;
  logic        request_accepted;

  // Port gate
  assign host_req_ready = queue_ready_q & host_port_enable;

  dcmp_request_queue u_request_queue (
    .clk            (clk),
    .rst_n          (queue_rst_n),
    .host_req_valid (host_req_valid),
    .host_req_data  (host_req_data),
    .ready_q        (queue_ready_q),
    .host_req_ready (host_req_ready),
    .head_valid     (head_valid),
    .head_tag       (head_tag),
    .head_slot      (head_slot),
    .head_line      (head_line),
    .head_pop       (head_pop),
    .accepted       (request_accepted)
  );

  // ==================================================================
  // Header cache
  // ==================================================================

  logic        invalidate_valid;
  logic        invalidate_all;
  logic [7:0]  invalidate_set;
  logic        header_fetch_valid;
  logic [35:0] header_fetch_slot;
  logic        header_fetch_accept;
  logic        fill_valid;
  logic [63:0] fill_data;
  logic        page_valid;
  logic        page_ready;
  logic [15:0] page_tag;
  logic [35:0] page_slot;
  logic [5:0]  page_line;
  logic [63:0] page_header;
  logic [12:0] page_length [4];
  logic        page_error;
  logic        cache_hit;
  logic        cache_miss;

  dcmp_header_cache u_header_cache (
    .clk              (clk),
    .rst_n            (cache_rst_n),
    .request_valid    (head_valid),
    .request_tag      (head_tag),
    .request_slot     (head_slot),
    .request_line     (head_line),
    .request_pop      (head_pop),
    .invalidate_valid (invalidate_valid),
    .invalidate_all   (invalidate_all),
    .invalidate_set   (invalidate_set),
    .fetch_valid      (header_fetch_valid),
    .fetch_slot       (header_fetch_slot),
    .fetch_accept     (header_fetch_accept),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data),
    .page_valid       (page_valid),
    .page_ready       (page_ready),
    .page_tag         (page_tag),
    .page_slot        (page_slot),
    .page_line        (page_line),
    .page_header      (page_header),
    .page_length      (page_length),
    .page_error       (page_error),
    .hit              (cache_hit),
    .miss             (cache_miss)
  );

  // ==================================================================
  // Dispatch
  // ==================================================================

  logic        record_valid;
  logic        record_space;
  logic [15:0] record_tag;
  logic [5:0]  record_line;
  logic        record_error;
  logic        cmd_valid [4];
  logic        cmd_ready [4];
  logic [10:0] cmd_length [4];
  logic [4:0]  cmd_skip [4];
  logic        cmd_raw [4];
  logic        cmd_error [4];
  logic [4:0]  cmd_first [4];
  logic [1:0]  cmd_page;
  logic        fetch_idle [4];
  logic        load_valid [4];
  logic [35:0] load_slot;
  logic [6:0]  load_beat [4];
  logic [5:0]  load_beats [4];
  logic [1:0]  first_lane;

  dcmp_dispatch u_dispatch (
    .clk          (clk),
    .rst_n        (dispatch_rst_n),
    .page_valid   (page_valid),
    .page_ready   (page_ready),
    .page_tag     (page_tag),
    .page_slot    (page_slot),
    .page_line    (page_line),
    .page_header  (page_header),
    .page_length  (page_length),
    .page_error   (page_error),
    .record_valid (record_valid),
    .record_space (record_space),
    .record_tag   (record_tag),
    .record_line  (record_line),
    .record_error (record_error),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_length   (cmd_length),
    .cmd_skip     (cmd_skip),
    .cmd_raw      (cmd_raw),
    .cmd_error    (cmd_error),
    .cmd_first    (cmd_first),
    .cmd_page     (cmd_page),
    .fetch_idle   (fetch_idle),
    .load_valid   (load_valid),
    .load_slot    (load_slot),
    .load_beat    (load_beat),
    .load_beats   (load_beats),
    .first_lane   (first_lane)
  );

  // ==================================================================
  // Command gate
  // ==================================================================

  logic [3:0]  page_open;
  logic [4:0]  lane_started [2][4];
  logic [1:0]  page_returning;
  logic        lane_cmd_valid [4];
  logic        lane_cmd_ready [4];
  logic [10:0] lane_cmd_length [4];
  logic [4:0]  lane_cmd_skip [4];
  logic        lane_cmd_raw [4];
  logic        lane_cmd_error [4];
  logic [4:0]  lane_cmd_first [4];

  dcmp_command_gate u_command_gate (
    .clk         (clk),
    .rst_n       (dispatch_rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_length  (cmd_length),
    .cmd_skip    (cmd_skip),
    .cmd_raw     (cmd_raw),
    .cmd_error   (cmd_error),
    .cmd_first   (cmd_first),
    .cmd_page    (cmd_page),
    .first_lane  (first_lane),
    .page_open   (page_open),
    .lane_started   (lane_started),
    .page_returning (page_returning),
    .lane_valid  (lane_cmd_valid),
    .lane_ready  (lane_cmd_ready),
    .lane_length (lane_cmd_length),
    .lane_skip   (lane_cmd_skip),
    .lane_raw    (lane_cmd_raw),
    .lane_error  (lane_cmd_error),
    .lane_first  (lane_cmd_first)
  );

  // ==================================================================
  // Fetch and steering
  // ==================================================================

  logic         in_credit [4];
  logic         request_valid_q;
  logic         skid_ready_q;
  logic         landing_space [4];
  logic         landing_valid [4];
  logic [255:0] landing_data;

  // Port gates
  assign mem_req_valid = request_valid_q & memory_port_enable;
  assign mem_rsp_ready = skid_ready_q & memory_port_enable;

  dcmp_fetch u_fetch (
    .clk             (clk),
    .rst_n           (fetch_rst_n),
    .load_valid      (load_valid),
    .load_slot       (load_slot),
    .load_beat       (load_beat),
    .load_beats      (load_beats),
    .first_lane      (first_lane),
    .fetch_idle      (fetch_idle),
    .header_valid    (header_fetch_valid),
    .header_slot     (header_fetch_slot),
    .header_accept   (header_fetch_accept),
    .in_credit       (in_credit),
    .request_valid_q (request_valid_q),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (mem_req_ready),
    .mem_req_addr    (mem_req_addr),
    .mem_req_beats   (mem_req_beats),
    .mem_req_id      (mem_req_id)
  );

  dcmp_response_skid u_response_skid (
    .clk           (clk),
    .rst_n         (fetch_rst_n),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_data  (mem_rsp_data),
    .mem_rsp_id    (mem_rsp_id),
    .ready_q       (skid_ready_q),
    .fill_valid    (fill_valid),
    .fill_data     (fill_data),
    .landing_space (landing_space),
    .landing_valid (landing_valid),
    .landing_data  (landing_data)
  );

  // ==================================================================
  // Lanes
  // ==================================================================

  logic         in_valid [4];
  logic         in_ready [4];
  logic [255:0] in_data [4];
  logic [1:0]   drain_phase [4];
  logic [15:0]  drain_free [4];
  logic         drain_valid [4];
  logic [3:0]   drain_line [4];
  logic [1:0]   drain_pair [4];
  logic [127:0] drain_data [4];
  logic         drain_last [4];
  logic         drain_error [4];
  logic [3:0]   stat_copy_window [4];
  logic         stat_error [4];
  logic [10:0]  stat_decode_cycles [4];
  logic         stat_done [4];

  // Drain rotation
  logic [1:0] cycle_count;

  always_ff @(posedge clk) begin
    if (!return_rst_n) begin
      cycle_count <= 2'd0;
      for (int lane = 0; lane < 4; lane++) begin
        drain_phase[lane] <= lane[1:0];
      end
    end else begin
      cycle_count <= cycle_count + 2'd1;
      for (int lane = 0; lane < 4; lane++) begin
        drain_phase[lane] <= cycle_count + lane[1:0];
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    dcmp_landing_fifo u_landing_fifo (
      .clk         (clk),
      .rst_n       (fetch_rst_n),
      .write_valid (landing_valid[lane]),
      .write_data  (landing_data),
      .space       (landing_space[lane]),
      .in_valid    (in_valid[lane]),
      .in_ready    (in_ready[lane]),
      .in_data     (in_data[lane])
    );
  end

  dcmp_lane u_lane0 (
    .clk                (clk),
    .rst_n              (lane_rst_n[0]),
    .cmd_valid          (lane_cmd_valid[0]),
    .cmd_ready          (lane_cmd_ready[0]),
    .cmd_length         (lane_cmd_length[0]),
    .cmd_skip           (lane_cmd_skip[0]),
    .cmd_raw            (lane_cmd_raw[0]),
    .cmd_error          (lane_cmd_error[0]),
    .cmd_first          (lane_cmd_first[0]),
    .in_valid           (in_valid[0]),
    .in_ready           (in_ready[0]),
    .in_data            (in_data[0]),
    .in_credit          (in_credit[0]),
    .drain_phase        (drain_phase[0]),
    .drain_free         (drain_free[0]),
    .drain_valid        (drain_valid[0]),
    .drain_line         (drain_line[0]),
    .drain_pair         (drain_pair[0]),
    .drain_data         (drain_data[0]),
    .drain_last         (drain_last[0]),
    .drain_error        (drain_error[0]),
    .stat_copy_window   (stat_copy_window[0]),
    .stat_error         (stat_error[0]),
    .stat_decode_cycles (stat_decode_cycles[0]),
    .stat_done          (stat_done[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[1:0]),
    .scan_out           (scan_out[1:0])
  );

  dcmp_lane u_lane1 (
    .clk                (clk),
    .rst_n              (lane_rst_n[1]),
    .cmd_valid          (lane_cmd_valid[1]),
    .cmd_ready          (lane_cmd_ready[1]),
    .cmd_length         (lane_cmd_length[1]),
    .cmd_skip           (lane_cmd_skip[1]),
    .cmd_raw            (lane_cmd_raw[1]),
    .cmd_error          (lane_cmd_error[1]),
    .cmd_first          (lane_cmd_first[1]),
    .in_valid           (in_valid[1]),
    .in_ready           (in_ready[1]),
    .in_data            (in_data[1]),
    .in_credit          (in_credit[1]),
    .drain_phase        (drain_phase[1]),
    .drain_free         (drain_free[1]),
    .drain_valid        (drain_valid[1]),
    .drain_line         (drain_line[1]),
    .drain_pair         (drain_pair[1]),
    .drain_data         (drain_data[1]),
    .drain_last         (drain_last[1]),
    .drain_error        (drain_error[1]),
    .stat_copy_window   (stat_copy_window[1]),
    .stat_error         (stat_error[1]),
    .stat_decode_cycles (stat_decode_cycles[1]),
    .stat_done          (stat_done[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:2]),
    .scan_out           (scan_out[3:2])
  );

  dcmp_lane u_lane2 (
    .clk                (clk),
    .rst_n              (lane_rst_n[2]),
    .cmd_valid          (lane_cmd_valid[2]),
    .cmd_ready          (lane_cmd_ready[2]),
    .cmd_length         (lane_cmd_length[2]),
    .cmd_skip           (lane_cmd_skip[2]),
    .cmd_raw            (lane_cmd_raw[2]),
    .cmd_error          (lane_cmd_error[2]),
    .cmd_first          (lane_cmd_first[2]),
    .in_valid           (in_valid[2]),
    .in_ready           (in_ready[2]),
    .in_data            (in_data[2]),
    .in_credit          (in_credit[2]),
    .drain_phase        (drain_phase[2]),
    .drain_free         (drain_free[2]),
    .drain_valid        (drain_valid[2]),
    .drain_line         (drain_line[2]),
    .drain_pair         (drain_pair[2]),
    .drain_data         (drain_data[2]),
    .drain_last         (drain_last[2]),
    .drain_error        (drain_error[2]),
    .stat_copy_window   (stat_copy_window[2]),
    .stat_error         (stat_error[2]),
    .stat_decode_cycles (stat_decode_cycles[2]),
    .stat_done          (stat_done[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[5:4]),
    .scan_out           (scan_out[5:4])
  );

  dcmp_lane u_lane3 (
    .clk                (clk),
    .rst_n              (lane_rst_n[3]),
    .cmd_valid          (lane_cmd_valid[3]),
    .cmd_ready          (lane_cmd_ready[3]),
    .cmd_length         (lane_cmd_length[3]),
    .cmd_skip           (lane_cmd_skip[3]),
    .cmd_raw            (lane_cmd_raw[3]),
    .cmd_error          (lane_cmd_error[3]),
    .cmd_first          (lane_cmd_first[3]),
    .in_valid           (in_valid[3]),
    .in_ready           (in_ready[3]),
    .in_data            (in_data[3]),
    .in_credit          (in_credit[3]),
    .drain_phase        (drain_phase[3]),
    .drain_free         (drain_free[3]),
    .drain_valid        (drain_valid[3]),
    .drain_line         (drain_line[3]),
    .drain_pair         (drain_pair[3]),
    .drain_data         (drain_data[3]),
    .drain_last         (drain_last[3]),
    .drain_error        (drain_error[3]),
    .stat_copy_window   (stat_copy_window[3]),
    .stat_error         (stat_error[3]),
    .stat_decode_cycles (stat_decode_cycles[3]),
    .stat_done          (stat_done[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:6]),
    .scan_out           (scan_out[7:6])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[15:8] = 8'd0;

  // ==================================================================
  // Return path
  // ==================================================================

  logic         stage_busy [4];
  logic         done_valid [4];
  logic [3:0]   done_line [4];
  logic         done_error [4];
  logic         send_allowed;
  logic         send;
  logic [6:0]   send_slot;
  logic [5:0]   send_line;
  logic [15:0]  send_tag;
  logic         send_last;
  logic         send_error;
  logic [511:0] read_data;
  logic         page_done;
  logic         page_failed;
  logic [2:0]   page_kind;
  logic [3:0]   page_lanes;
  logic [15:0]  done_tag;
  logic         first_valid [4];
  logic [6:0]   first_slot [4];
  logic [6:0]   stage_slot [4];
  logic         port_valid_q;
  logic         request_returned;

  dcmp_return_buffer #(
    .STORE_LINES (STORE_LINES)
  ) u_return_buffer (
    .clk          (clk),
    .rst_n        (return_rst_n),
    .drain_valid  (drain_valid),
    .drain_line   (drain_line),
    .drain_pair   (drain_pair),
    .drain_data   (drain_data),
    .drain_last   (drain_last),
    .drain_error  (drain_error),
    .first_valid  (first_valid),
    .first_slot   (first_slot),
    .stage_busy   (stage_busy),
    .stage_slot   (stage_slot),
    .done_valid   (done_valid),
    .done_line    (done_line),
    .done_error   (done_error),
    .read_enable  (send),
    .read_slot    (send_slot),
    .read_data    (read_data)
  );

  dcmp_return_order #(
    .GATE_LINES  (GATE_LINES),
    .STORE_LINES (STORE_LINES)
  ) u_return_order (
    .clk          (clk),
    .rst_n        (return_rst_n),
    .record_valid (record_valid),
    .record_space (record_space),
    .record_tag   (record_tag),
    .record_line  (record_line),
    .record_error (record_error),
    .drain_valid  (drain_valid),
    .drain_line   (drain_line),
    .drain_last   (drain_last),
    .stage_busy   (stage_busy),
    .done_valid   (done_valid),
    .done_line    (done_line),
    .done_error   (done_error),
    .drain_free   (drain_free),
    .first_valid  (first_valid),
    .first_slot   (first_slot),
    .stage_slot   (stage_slot),
    .page_open    (page_open),
    .lane_started (lane_started),
    .page_returning (page_returning),
    .send_allowed (send_allowed),
    .send         (send),
    .send_slot    (send_slot),
    .send_line    (send_line),
    .send_tag     (send_tag),
    .send_last    (send_last),
    .send_error   (send_error),
    .page_done    (page_done),
    .page_failed  (page_failed),
    .page_kind    (page_kind),
    .page_lanes   (page_lanes),
    .page_tag     (done_tag)
  );

  // Port gate
  assign host_rsp_valid = port_valid_q & host_port_enable;

  dcmp_host_return u_host_return (
    .clk            (clk),
    .rst_n          (return_rst_n),
    .send           (send),
    .send_tag       (send_tag),
    .send_line      (send_line),
    .send_last      (send_last),
    .send_error     (send_error),
    .read_data      (read_data),
    .send_allowed   (send_allowed),
    .port_enable    (host_port_enable),
    .port_valid_q   (port_valid_q),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_tag   (host_rsp_tag),
    .host_rsp_line  (host_rsp_line),
    .host_rsp_last  (host_rsp_last),
    .host_rsp_error (host_rsp_error),
    .returned       (request_returned)
  );

  // ==================================================================
  // Registers
  // ==================================================================

  logic        request_level;
  logic        access_write;
  logic [13:0] access_address;
  logic [9:0]  access_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        port_ack_q;
  logic [31:0] port_rdata_q;
  logic        reg_request;

  // Port gates
  // The request is gated too, since the port's own reset comes one reg_clk
  // edge after the synchronizer output and would let a request start in
  // the first cycle of reg_rst_n.
  assign reg_ack     = port_ack_q & reg_reset_n;
  assign reg_rdata   = port_rdata_q & {32{reg_reset_n}};
  assign reg_request = reg_req & reg_reset_n;

  dcmp_register_port u_register_port (
    .reg_clk        (reg_clk),
    .rst_n          (port_rst_n),
    .core_ready     (core_ready_reg),
    .reg_req        (reg_request),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .ack_q          (port_ack_q),
    .rdata_q        (port_rdata_q),
    .request_level  (request_level),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata)
  );

  dcmp_register_block u_register_block (
    .clk                (clk),
    .rst_n              (control_rst_n),
    .core_enable        (core_reset_n),
    .request_level      (request_level),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .core_ack           (core_ack),
    .core_rdata         (core_rdata),
    .invalidate_valid   (invalidate_valid),
    .invalidate_all     (invalidate_all),
    .invalidate_set     (invalidate_set),
    .hit                (cache_hit),
    .miss               (cache_miss),
    .page_done          (page_done),
    .page_failed        (page_failed),
    .page_kind          (page_kind),
    .page_lanes         (page_lanes),
    .page_tag           (done_tag),
    .accepted           (request_accepted),
    .returned           (request_returned),
    .stat_copy_window   (stat_copy_window),
    .stat_decode_cycles (stat_decode_cycles),
    .stat_done          (stat_done),
    .stat_error         (stat_error)
  );

endmodule
