// ======================================================================
// directed_memory.sv   memory channel that can hold back one lane
// ======================================================================

`timescale 1ns/1ps

module directed_memory #(
  parameter int MAX_PAGES = 128
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         mem_req_valid,
  output logic         mem_req_ready,
  input  logic [42:0]  mem_req_addr,
  input  logic [4:0]   mem_req_beats,
  input  logic [2:0]   mem_req_id,

  output logic         mem_rsp_valid,
  input  logic         mem_rsp_ready,
  output logic [255:0] mem_rsp_data,
  output logic [2:0]   mem_rsp_id
);

  localparam int PAGE_BEATS = 128;

  // ------------------------------------------------------------------
  // Page images
  // ------------------------------------------------------------------

  logic [255:0] page_beats [MAX_PAGES*PAGE_BEATS];
  logic [35:0]  page_slots [MAX_PAGES];
  int           page_count;
  int           latency;
  int           error_count;

  // Beats of lane `hold_lane` from beat `hold_beat` of page `hold_page`
  // on wait while `hold_active` is set
  bit           hold_active;
  int           hold_lane;
  int           hold_page;
  int           hold_beat;
  int           held_cycles;

  task automatic load(input string folder, input int pages);
    $readmemh({folder, "/pages.hex"}, page_beats, 0, pages*PAGE_BEATS - 1);
    $readmemh({folder, "/slots.hex"}, page_slots, 0, pages - 1);
    page_count = pages;
  endtask

  function automatic int page_at(input logic [35:0] slot);
    for (int page = 0; page < page_count; page++) begin
      if (page_slots[page] == slot) begin
        return page;
      end
    end
    return -1;
  endfunction

  function automatic void report(input string message);
    error_count++;
    $display("BENCH ERROR %0t memory: %s", $realtime, message);
  endfunction

  // ------------------------------------------------------------------
  // Fetches
  // ------------------------------------------------------------------

  typedef struct {
    int     id;
    int     page;
    int     beat;
    int     beats;
    int     sent;
    longint ready_cycle;
  } fetch_t;

  fetch_t pending [$];
  longint cycle;
  int     serving;

  initial begin
    latency       = 20;
    error_count   = 0;
    hold_active   = 0;
    held_cycles   = 0;
    cycle         = 0;
    serving       = -1;
    mem_req_ready = 1'b0;
    mem_rsp_valid = 1'b0;
    mem_rsp_data  = '0;
    mem_rsp_id    = '0;
  end

  function automatic bit held(input int index);
    return hold_active && pending[index].id == hold_lane && pending[index].page == hold_page
           && pending[index].beat + pending[index].sent >= hold_beat;
  endfunction

  function automatic void accept(input logic [42:0] address, input int beats, input int id);
    fetch_t      fetch;
    logic [63:0] header;
    int          page;
    int          first;
    int          finish;

    page = page_at(address[42:7]);
    if (page < 0) begin
      report($sformatf("fetch at %h id %0d: no page at slot %h", address, id, address[42:7]));
      page = 0;
    end
    if (beats < 1 || beats > 4 || id > 4) begin
      report($sformatf("fetch of %0d beats with id %0d at %h", beats, id, address));
    end
    header = page_beats[page*PAGE_BEATS][63:0];
    if (id == 4 && (address[6:0] != 0 || beats != 1)) begin
      report($sformatf("header fetch of %0d beats at beat %0d", beats, address[6:0]));
    end
    if (id < 4) begin
      first  = ((id == 0) ? 8 : int'(header[12*(id-1) +: 12])) / 32;
      finish = (int'(header[12*id +: 12]) - 1) / 32;
      if (int'(address[6:0]) < first || int'(address[6:0]) + beats - 1 > finish) begin
        report($sformatf("fetch id %0d beats %0d to %0d of page %0d, sub-block beats %0d to %0d", id,
                         address[6:0], int'(address[6:0]) + beats - 1, page, first, finish));
      end
    end

    fetch.id          = id;
    fetch.page        = page;
    fetch.beat        = int'(address[6:0]);
    fetch.beats       = (beats < 1) ? 1 : beats;
    fetch.sent        = 0;
    fetch.ready_cycle = cycle + longint'(latency);
    pending.push_back(fetch);
  endfunction

  // Oldest fetch that heads its id, has waited its latency and is not held
  function automatic int pick();
    bit head_seen [8];
    for (int index = 0; index < pending.size(); index++) begin
      if (!head_seen[pending[index].id & 7]) begin
        head_seen[pending[index].id & 7] = 1;
        if (pending[index].ready_cycle <= cycle && !held(index)) begin
          return index;
        end
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      pending.delete();
      serving = -1;
      mem_req_ready <= 1'b0;
      mem_rsp_valid <= 1'b0;
    end else begin
      if (mem_req_valid && mem_req_ready) begin
        accept(mem_req_addr, int'(mem_req_beats), int'(mem_req_id));
      end

      // Beat taken
      if (mem_rsp_valid && mem_rsp_ready) begin
        pending[serving].sent++;
        if (pending[serving].sent == pending[serving].beats) begin
          pending.delete(serving);
          serving = -1;
        end
      end

      // Next beat, held until taken. A burst whose next beat is held
      // gives way to the other ids.
      if (!(mem_rsp_valid && !mem_rsp_ready)) begin
        if (serving >= 0 && held(serving)) begin
          serving = -1;
        end
        if (serving < 0) begin
          serving = pick();
        end
        if (serving >= 0) begin
          mem_rsp_valid <= 1'b1;
          mem_rsp_data  <= page_beats[pending[serving].page*PAGE_BEATS + pending[serving].beat + pending[serving].sent];
          mem_rsp_id    <= 3'(pending[serving].id);
        end else begin
          mem_rsp_valid <= 1'b0;
        end
      end

      if (hold_active) begin
        held_cycles++;
      end
      mem_req_ready <= 1'b1;
    end
  end

endmodule
