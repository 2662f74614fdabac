`timescale 1ns/1ps

module spmv_tb;

  localparam int NZ_DEPTH = 16384;
  localparam int VEC_DEPTH = 32768;
  localparam int RES_DEPTH = 8192;
  localparam int SEG_DEPTH = 64;
  localparam logic [7:0] LAST_SEGMENT = 8'hFF;

  localparam logic [31:0] CHECK_COUNTERS = 32'h1;
  localparam logic [31:0] CHECK_SCRATCH = 32'h2;
  localparam logic [31:0] SCRATCH_AFTER_RESET = 32'h5C00_0000;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_ERROR = 8'h08;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h0C;
  localparam logic [7:0] ADDRESS_NNZ = 8'h10;
  localparam logic [7:0] ADDRESS_ROWS = 8'h14;
  localparam logic [7:0] ADDRESS_MATRICES = 8'h18;
  localparam logic [7:0] ADDRESS_WINDOWS = 8'h1C;
  localparam logic [31:0] ID_VALUE = 32'h5350_4D56;
  localparam int ERROR_BIT_COL = 0;
  localparam int ERROR_BIT_NONFINITE = 3;

  // clocks

  real period_ns = 1.25;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // reg_clk starts off the core grid so that no two edges meet
  initial begin
    #3.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // design

  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [383:0] s_nz_tdata;
  logic [47:0]  s_nz_tkeep;
  logic [0:0]   s_nz_tuser;
  logic         s_nz_tlast;
  logic         s_nz_tvalid;
  logic         s_nz_tready;
  logic [127:0] s_vec_tdata;
  logic         s_vec_tlast;
  logic         s_vec_tvalid;
  logic         s_vec_tready;
  logic [127:0] m_res_tdata;
  logic         m_res_tlast;
  logic         m_res_tvalid;
  logic         m_res_tready;
  logic         reg_req;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = 8'h00;
  logic [31:0]  reg_wdata = 32'h0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = 40'h0;
  logic [39:0]  scan_out;

  // scan_in toggles at random in every cycle while scan_en stays low, because
  // the functional constraints treat the scan ports as false paths and no
  // result may depend on them. A generator of its own leaves the bench's
  // $urandom draws, and with them the traffic of each run, as they were.
  logic [63:0] scan_state = 64'h9E37_79B9_7F4A_7C15;
  logic [39:0] scan_seen_high = '0;
  logic [39:0] scan_seen_low = '0;

  always @(negedge clk) begin : scan_noise
    logic [63:0] next;
    next = scan_state;
    next = next ^ (next << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    scan_state <= next;
    scan_in <= next[39:0];
    scan_seen_high <= scan_seen_high | scan_in;
    scan_seen_low <= scan_seen_low | ~scan_in;
    if (scan_en !== 1'b0) fail("scan_en is not low in a functional run");
  end

  spmv_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .s_nz_tdata  (s_nz_tdata),
    .s_nz_tkeep  (s_nz_tkeep),
    .s_nz_tuser  (s_nz_tuser),
    .s_nz_tlast  (s_nz_tlast),
    .s_nz_tvalid (s_nz_tvalid),
    .s_nz_tready (s_nz_tready),
    .s_vec_tdata (s_vec_tdata),
    .s_vec_tlast (s_vec_tlast),
    .s_vec_tvalid(s_vec_tvalid),
    .s_vec_tready(s_vec_tready),
    .m_res_tdata (m_res_tdata),
    .m_res_tlast (m_res_tlast),
    .m_res_tvalid(m_res_tvalid),
    .m_res_tready(m_res_tready),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // test data

  string test_name = "directed";
  string case_name = "directed";
  int seed = 1;
  logic [479:0] nz_memory [0:NZ_DEPTH-1];
  logic [183:0] vec_memory [0:VEC_DEPTH-1];
  logic [143:0] res_memory [0:RES_DEPTH-1];
  logic [255:0] seg_memory [0:SEG_DEPTH-1];

  function automatic logic [7:0] nz_segment(input int position);
    return nz_memory[position][475:468];
  endfunction

  function automatic logic [7:0] vec_segment(input int position);
    return vec_memory[position][183:176];
  endfunction

  function automatic logic [7:0] res_segment(input int position);
    return res_memory[position][143:136];
  endfunction

  function automatic int product_records(input logic [383:0] data, input logic [47:0] keep);
    int count = 0;
    for (int slot = 0; slot < 4; slot++) begin
      if (keep[12 * slot] && data[96 * slot + 64 +: 31] != 31'h7FFF_FFFF) count++;
    end
    return count;
  endfunction

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endtask

  // host side of the streams

  int   segment = -1;
  logic host_up = 1'b0;
  logic jump = 1'b0;
  int   nz_jump_to = 0;
  int   vec_jump_to = 0;
  int   res_jump_to = 0;
  int   nz_stall_percent = 0;
  int   vec_stall_percent = 0;
  int   res_ready_percent = 100;
  int   res_pause_after_last = 0;
  logic res_hold = 1'b0;
  logic checking = 1'b0;

  // nonzero source

  logic         nz_valid = 1'b0;
  logic [479:0] nz_word = '0;
  int           nz_head = 0;
  int           nz_taken = 0;
  int           nz_gap = -1;
  int           nz_seen_segment = -1;
  longint       nz_records = 0;
  longint       nz_last_cycle = -1;
  int           nz_mark_beat = 0;
  longint       nz_mark_cycle = -1;
  longint       nz_mark_records = 0;
  logic         nz_pushed_back = 1'b0;
  int           nz_released = 0;
  int           nz_held_sent = 0;
  int           vec_taken = 0;
  longint       window_ends_taken = 0;

  assign s_nz_tvalid = nz_valid & host_up;
  assign s_nz_tdata = nz_word[383:0];
  assign s_nz_tkeep = nz_word[431:384];
  assign s_nz_tuser = nz_word[432];
  assign s_nz_tlast = nz_word[433];

  always @(posedge clk) begin : nz_source
    int head;
    int gap;
    logic [479:0] next;
    head = nz_head;
    gap = nz_gap;
    if (!host_up) begin
      nz_valid <= 1'b0;
      nz_seen_segment <= segment;
      nz_taken <= 0;
      nz_mark_cycle <= -1;
      nz_pushed_back <= 1'b0;
      if (jump) head = nz_jump_to;
      // the first beat after a core reset skips its idle cycles, so that each stream
      // offers a beat in the first cycle after the release
      gap = 0;
    end else if (segment != nz_seen_segment) begin
      nz_seen_segment <= segment;
      nz_taken <= 0;
      nz_mark_cycle <= -1;
      nz_pushed_back <= 1'b0;
      gap = -1;
    end else begin
      if (nz_valid && s_nz_tready) begin
        head = head + 1;
        nz_taken <= nz_taken + 1;
        nz_records <= nz_records + product_records(nz_word[383:0], nz_word[431:384]);
        if (nz_word[432]) window_ends_taken <= window_ends_taken + 1;
        nz_last_cycle <= cycle;
        if (nz_taken + 1 == nz_mark_beat) begin
          nz_mark_cycle <= cycle;
          nz_mark_records <= nz_records + product_records(nz_word[383:0], nz_word[431:384]);
        end
        gap = -1;
      end
      if (nz_valid && !s_nz_tready && nz_taken < nz_mark_beat) nz_pushed_back <= 1'b1;
      if (!nz_valid || s_nz_tready) begin
        next = nz_memory[head];
        nz_valid <= 1'b0;
        if (int'(next[475:468]) == segment && vec_taken >= int'(next[467:452]) && (!next[434] || nz_released > nz_held_sent)) begin
          if (gap < 0) gap = int'(next[451:436]);
          if (gap > 0) begin
            gap = gap - 1;
          end else if ($urandom_range(99, 0) >= nz_stall_percent) begin
            nz_valid <= 1'b1;
            nz_word <= next;
            if (next[434]) nz_held_sent <= nz_held_sent + 1;
          end
        end
      end
    end
    nz_head <= head;
    nz_gap <= gap;
  end

  // vector source

  logic         vec_valid = 1'b0;
  logic [183:0] vec_word = '0;
  int           vec_head = 0;
  int           vec_gap = -1;
  int           vec_seen_segment = -1;
  longint       vec_last_cycle = -1;
  int           vec_in_window = 0;
  longint       windows_started = 0;
  longint       windows_complete = 0;

  assign s_vec_tvalid = vec_valid & host_up;
  assign s_vec_tdata = vec_word[127:0];
  assign s_vec_tlast = vec_word[128];

  always @(posedge clk) begin : vec_source
    int head;
    int gap;
    logic [183:0] next;
    head = vec_head;
    gap = vec_gap;
    if (!host_up) begin
      vec_valid <= 1'b0;
      vec_seen_segment <= segment;
      vec_taken <= 0;
      if (jump) head = vec_jump_to;
      gap = 0;
    end else if (segment != vec_seen_segment) begin
      vec_seen_segment <= segment;
      vec_taken <= 0;
      gap = -1;
    end else begin
      if (vec_valid && s_vec_tready) begin
        if (nz_taken < int'(vec_word[143:129])) begin
          fail($sformatf("segment %0d: vector beat %0d taken after only %0d nonzero beats, not before %0d", segment,
                         vec_taken, nz_taken, vec_word[143:129]));
        end
        head = head + 1;
        vec_taken <= vec_taken + 1;
        vec_last_cycle <= cycle;
        if (vec_in_window == 0) windows_started <= windows_started + 1;
        if (vec_word[128] || vec_in_window == 255) begin
          windows_complete <= windows_complete + 1;
          vec_in_window <= 0;
        end else begin
          vec_in_window <= vec_in_window + 1;
        end
        gap = -1;
      end
      if (!vec_valid || s_vec_tready) begin
        next = vec_memory[head];
        vec_valid <= 1'b0;
        if (int'(next[183:176]) == segment && nz_taken >= int'(next[175:160])) begin
          if (gap < 0) gap = int'(next[159:144]);
          if (gap > 0) begin
            gap = gap - 1;
          end else if ($urandom_range(99, 0) >= vec_stall_percent) begin
            vec_valid <= 1'b1;
            vec_word <= next;
          end
        end
      end
    end
    vec_head <= head;
    vec_gap <= gap;
  end

  // result sink

  logic         res_ready = 1'b0;
  int           res_head = 0;
  int           res_pause = 0;
  logic         res_waiting = 1'b0;
  logic [128:0] res_held = '0;
  longint       res_last_cycle = -1;
  longint       rows_taken = 0;
  longint       matrices_taken = 0;
  longint       records_in_rows = 0;
  longint       nonfinite_taken = 0;

  // res_through_reset keeps m_res_tready up across the assertion of rst_n
  logic res_through_reset = 1'b0;

  assign m_res_tready = res_ready & (host_up | res_through_reset);

  always @(posedge clk) begin : result_sink
    logic [143:0] expected;
    int pause;
    pause = res_pause;
    if (!checking) begin
      res_waiting <= 1'b0;
      res_ready <= 1'b0;
      if (jump) res_head <= res_jump_to;
    end else begin
      if (res_waiting && (m_res_tvalid !== 1'b1 || {m_res_tlast, m_res_tdata} !== res_held)) begin
        fail($sformatf("result beat %0d changed or was withdrawn before it was taken", res_head));
      end
      if (m_res_tvalid === 1'b1 && m_res_tready) begin
        expected = res_memory[res_head];
        if (int'(expected[143:136]) != segment) begin
          fail($sformatf("segment %0d: result beat %0d (%032x) is not expected", segment, res_head, m_res_tdata));
        end else if ({m_res_tlast, m_res_tdata} !== expected[128:0]) begin
          fail($sformatf("segment %0d result beat %0d: got last %b value %016x index %08x count %0d, expected last %b value %016x index %08x count %0d",
                         segment, res_head, m_res_tlast, m_res_tdata[63:0], m_res_tdata[95:64], m_res_tdata[127:96],
                         expected[128], expected[63:0], expected[95:64], expected[127:96]));
        end
        res_head <= res_head + 1;
        res_last_cycle <= cycle;
        if (expected[128]) begin
          matrices_taken <= matrices_taken + 1;
        end else begin
          rows_taken <= rows_taken + 1;
          records_in_rows <= records_in_rows + expected[127:96];
          if (&expected[62:52]) nonfinite_taken <= nonfinite_taken + 1;
        end
        if (m_res_tlast) pause = res_pause_after_last;
      end
      res_waiting <= m_res_tvalid === 1'b1 && !m_res_tready;
      res_held <= {m_res_tlast, m_res_tdata};
      if (pause > 0) pause = pause - 1;
      res_ready <= !res_hold && pause == 0 && $urandom_range(99, 0) < res_ready_percent;
    end
    res_pause <= pause;
  end

  // outputs during a core reset

  // a reset that is low from time zero makes no edge and leaves the outputs unknown until
  // its synchronizer has seen two edges. Every later reset is checked from its first edge,
  // since a beat would be transferred there.
  int reset_edges = 0;
  int reset_settle = 2;

  always @(posedge clk) begin : reset_watch
    if (rst_n) begin
      reset_edges <= 0;
      reset_settle <= 0;
    end else begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= reset_settle && (s_nz_tready !== 1'b0 || s_vec_tready !== 1'b0 || m_res_tvalid !== 1'b0)) begin
        fail($sformatf("during rst_n: s_nz_tready %b s_vec_tready %b m_res_tvalid %b", s_nz_tready, s_vec_tready, m_res_tvalid));
      end
    end
  end

  // streams after a core reset

  // edges count from the release of rst_n, which falls between clk edges, so the first
  // rising edge after it is edge 1. A beat offered in the first cycle is seen at edge 2
  // and must be taken by edge 16, the last within 16 cycles of the release.
  localparam int RELEASE_SERVICE_EDGES = 16;
  int service_edges = 0;
  logic nz_waiting = 1'b0;
  logic vec_waiting = 1'b0;
  int core_releases = 0;
  int nz_service_checks = 0;
  int vec_service_checks = 0;
  int latest_service_edge = 0;

  always @(posedge clk) begin : service_watch
    if (!rst_n) begin
      service_edges = 0;
      nz_waiting = 1'b0;
      vec_waiting = 1'b0;
    end else if (service_edges < RELEASE_SERVICE_EDGES) begin
      service_edges++;
      if (service_edges == 1) core_releases++;
      if (service_edges == 2) begin
        nz_waiting = s_nz_tvalid === 1'b1;
        vec_waiting = s_vec_tvalid === 1'b1;
        if (nz_waiting) nz_service_checks++;
        if (vec_waiting) vec_service_checks++;
      end
      if (nz_waiting && s_nz_tvalid === 1'b1 && s_nz_tready === 1'b1) begin
        nz_waiting = 1'b0;
        if (service_edges > latest_service_edge) latest_service_edge = service_edges;
      end
      if (vec_waiting && s_vec_tvalid === 1'b1 && s_vec_tready === 1'b1) begin
        vec_waiting = 1'b0;
        if (service_edges > latest_service_edge) latest_service_edge = service_edges;
      end
      if (service_edges == RELEASE_SERVICE_EDGES && nz_waiting) begin
        fail("the nonzero beat offered in the first cycle after rst_n is not taken by clk edge 16 after the release");
      end
      if (service_edges == RELEASE_SERVICE_EDGES && vec_waiting) begin
        fail("the vector beat offered in the first cycle after rst_n is not taken by clk edge 16 after the release");
      end
    end
  end

  // register port host

  logic reg_request = 1'b0;
  logic reg_link = 1'b0;
  logic ack_before = 1'b0;
  logic request_before = 1'b0;
  logic rst_n_before = 1'b1;
  logic rst_n_two_before = 1'b1;
  logic watch_register_port = 1'b0;

  assign reg_req = reg_request & reg_link;

  realtime ack_rise_time = 0.0;
  realtime core_reset_edge_time = 0.0;

  always @(posedge reg_ack) ack_rise_time = $realtime;

  // requests at the release of rst_n

  // a request counts when reg_rst_n is inactive at the first reg_clk edge after the
  // release, the request is high at the second and reg_ack was low at the release. A
  // request acknowledged at the first edge in reset keeps reg_ack high through the reset
  // and does not count.
  localparam int RELEASE_ACK_EDGES = 8;
  int release_edges = 0;
  logic ack_at_release = 1'b0;
  logic port_up_at_release = 1'b0;
  logic request_held = 1'b0;
  logic release_request = 1'b0;
  int release_requests = 0;
  int held_requests = 0;
  int latest_ack_edge = 0;

  always @(posedge rst_n) begin
    release_edges = 0;
    ack_at_release = reg_ack === 1'b1;
  end

  always @(negedge rst_n) release_request = 1'b0;

  always @(posedge reg_clk) begin : release_watch
    release_edges++;
    if (release_edges == 1) begin
      port_up_at_release = reg_rst_n === 1'b1;
      request_held = reg_req === 1'b1;
    end
    if (release_edges == 2 && rst_n && port_up_at_release && reg_req === 1'b1 && !ack_at_release) begin
      release_request = 1'b1;
      release_requests++;
      if (request_held) held_requests++;
    end
  end

  always @(posedge reg_ack) begin
    if (release_request) begin
      if (release_edges > RELEASE_ACK_EDGES && request_held) begin
        fail($sformatf("a request held through rst_n was acknowledged %0d reg_clk edges after the release", release_edges));
      end
      if (release_edges > RELEASE_ACK_EDGES && !request_held) begin
        fail($sformatf("a request raised at the release of rst_n was acknowledged %0d reg_clk edges after it", release_edges));
      end
      if (release_edges > latest_ack_edge) latest_ack_edge = release_edges;
    end
    release_request = 1'b0;
  end

  // the reg_clk side sees rst_n one edge late, so an acknowledge that has already
  // crossed may still rise at the first reg_clk edge in reset, and never later
  always @(posedge reg_clk) begin : register_watch
    if (watch_register_port) begin
      if (!reg_rst_n && reg_ack !== 1'b0) fail("reg_ack is high during reg_rst_n");
      if (reg_rst_n && reg_ack === 1'b1 && !ack_before && !request_before) fail("reg_ack rose without a request");
      if (reg_rst_n && reg_ack === 1'b0 && ack_before && request_before) fail("reg_ack fell while reg_req was high");
      if (reg_ack === 1'b1 && !ack_before && !rst_n_before && !rst_n_two_before) begin
        fail("reg_ack rose after the first reg_clk edge of rst_n");
      end
      if (reg_rst_n && reg_ack !== 1'b0 && reg_ack !== 1'b1) fail("reg_ack is unknown");
    end
    if (!rst_n && rst_n_before) core_reset_edge_time = $realtime;
    ack_before <= reg_ack === 1'b1;
    request_before <= reg_req;
    rst_n_before <= rst_n;
    rst_n_two_before <= rst_n_before;
  end

  task automatic wait_ack(input logic level, input string what);
    int waited = 0;
    while (reg_ack !== level) begin
      @(posedge reg_clk);
      waited++;
      if (waited > 100) fail($sformatf("register port: reg_ack stays %b during %s", !level, what));
    end
  endtask

  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data);
    @(posedge reg_clk);
    reg_addr <= address;
    reg_write <= write;
    reg_wdata <= data;
    reg_request <= 1'b1;
    @(posedge reg_clk);
    wait_ack(1'b1, $sformatf("access to %02x", address));
    read_data = reg_rdata;
    reg_request <= 1'b0;
    @(posedge reg_clk);
    wait_ack(1'b0, $sformatf("access to %02x", address));
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_expect(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    register_access(1'b0, address, 32'h0, value);
    if (value !== expected) fail($sformatf("register %s (%02x) reads %08x, expected %08x", name, address, value, expected));
  endtask

  // segments

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int first_nz(input int number);
    int position = 0;
    while (int'(nz_segment(position)) < number && nz_segment(position) != LAST_SEGMENT) position++;
    return position;
  endfunction

  function automatic int first_vec(input int number);
    int position = 0;
    while (int'(vec_segment(position)) < number && vec_segment(position) != LAST_SEGMENT) position++;
    return position;
  endfunction

  function automatic int first_res(input int number);
    int position = 0;
    while (int'(res_segment(position)) < number && res_segment(position) != LAST_SEGMENT) position++;
    return position;
  endfunction

  function automatic int nz_beats_of(input int number);
    return first_nz(number + 1) - first_nz(number);
  endfunction

  function automatic logic segment_done(input int number);
    return int'(nz_segment(nz_head)) != number && int'(vec_segment(vec_head)) != number && int'(res_segment(res_head)) != number;
  endfunction

  task automatic start_segment(input int number);
    @(posedge clk);
    segment = number;
    wait_cycles(2);
  endtask

  task automatic finish_segment(input int number, input int limit);
    int waited = 0;
    longint started = cycle;
    while (!segment_done(number)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("segment %0d stalled: %0d of %0d beats, %0d of %0d vector beats, %0d of %0d results after %0d cycles",
                       number, nz_head - first_nz(number), nz_beats_of(number),
                       vec_head - first_vec(number), first_vec(number + 1) - first_vec(number),
                       res_head - first_res(number), first_res(number + 1) - first_res(number), limit));
      end
    end
    $display("segment %0d: %0d beats, %0d vector beats and %0d results in %0d cycles", number, nz_beats_of(number),
             first_vec(number + 1) - first_vec(number), first_res(number + 1) - first_res(number), cycle - started);
  endtask

  task automatic check_registers(input int number);
    logic [255:0] expected;
    expected = seg_memory[number];
    wait_cycles(64);
    if ((expected[31:0] & CHECK_COUNTERS) != 0) begin
      register_expect(ADDRESS_ERROR, expected[63:32], "ERROR");
      register_expect(ADDRESS_NNZ, expected[95:64], "NNZ_COUNT");
      register_expect(ADDRESS_ROWS, expected[127:96], "ROW_COUNT");
      register_expect(ADDRESS_MATRICES, expected[159:128], "MATRIX_COUNT");
      register_expect(ADDRESS_WINDOWS, expected[191:160], "WINDOW_COUNT");
      register_expect(ADDRESS_STATUS, expected[223:192], "STATUS");
      register_expect(ADDRESS_ID, ID_VALUE, "ID");
    end
    if ((expected[31:0] & CHECK_SCRATCH) != 0) register_expect(ADDRESS_SCRATCH, expected[255:224], "SCRATCH");
  endtask

  task automatic run_segment(input int number, input int limit);
    start_segment(number);
    finish_segment(number, limit);
    check_registers(number);
  endtask

  // resets

  // reset edges are placed 0.3 ns after a core edge unless stated otherwise. reg_clk
  // edges come 0.175 ns after one, so the two never meet.
  task automatic align_to_core(input real offset);
    @(posedge clk);
    #(offset);
  endtask

  task automatic assert_resets(input logic core, input logic port);
    align_to_core(0.3);
    if (port && reg_ack === 1'b1) port_resets_on_ack++;
    if (core) begin
      host_up = 1'b0;
      checking = 1'b0;
      rst_n = 1'b0;
    end
    if (port) begin
      reg_link = 1'b0;
      reg_rst_n = 1'b0;
    end
    // let the edge settle before any process waits on the reset, because the simulator
    // keeps one edge history per signal and a new wait in the same step hides the edge
    // from the design's asynchronous resets
    #0.1;
  endtask

  // hold the asserted resets for core_cycles and port_cycles of their own clocks, or
  // release rst_n together with reg_rst_n
  task automatic release_resets(input int core_cycles, input int port_cycles, input logic together = 1'b0);
    fork
      if (core_cycles > 0) begin
        #(together ? port_cycles * 10.0 : core_cycles * period_ns);
        rst_n = 1'b1;
      end
      if (port_cycles > 0) begin
        #(port_cycles * 10.0);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  // the next segment's first beats come in the first cycle after the release, and so does a register request
  task automatic resume(input logic core, input int core_cycles, input logic port, input int port_cycles, input int next,
                        input logic together = 1'b0);
    if (core) begin
      jump = 1'b1;
      nz_jump_to = first_nz(next);
      vec_jump_to = first_vec(next);
      res_jump_to = first_res(next);
      segment = next;
    end
    fork
      release_resets(core ? core_cycles : 0, port ? port_cycles : 0, together);
      if (core) begin
        @(posedge rst_n);
        jump = 1'b0;
        host_up = 1'b1;
        checking = 1'b1;
      end
      begin
        if (port) begin
          @(posedge reg_rst_n);
        end else begin
          @(posedge rst_n);
        end
        reg_link = 1'b1;
        if (core) begin
          register_write(ADDRESS_SCRATCH, SCRATCH_AFTER_RESET | next);
        end else begin
          register_expect(ADDRESS_ID, ID_VALUE, "ID in the first cycle after reg_rst_n");
        end
      end
    join
  endtask

  task automatic read_case(input string name);
    case_name = name;
    $readmemh($sformatf("tests/cases/%s_nz.hex", case_name), nz_memory);
    $readmemh($sformatf("tests/cases/%s_vec.hex", case_name), vec_memory);
    $readmemh($sformatf("tests/cases/%s_res.hex", case_name), res_memory);
    $readmemh($sformatf("tests/cases/%s_seg.hex", case_name), seg_memory);
  endtask

  // another case in the same run starts from both resets, since its model starts from reset
  task automatic next_case(input string name);
    assert_resets(1'b1, 1'b1);
    read_case(name);
    resume(1'b1, 16, 1'b1, 4, 0);
  endtask

  task automatic power_on_plain;
    #1.0;
    release_resets(24, 4);
    wait_cycles(24);
    watch_register_port = 1'b1;
    host_up = 1'b1;
    checking = 1'b1;
    reg_link = 1'b1;
  endtask

  // wait until a share of a segment's beats is in, then a random number of cycles
  task automatic wait_into_segment(input int number, input int percent, input int spread);
    int target;
    target = first_nz(number) + nz_beats_of(number) * percent / 100;
    while (nz_head < target) @(posedge clk);
    wait_cycles($urandom_range(spread, 0));
  endtask

  task automatic cut_segment(input int number, input int core_cycles, input logic port, input int percent,
                             input logic together = 1'b0);
    start_segment(number);
    wait_into_segment(number, percent, 200);
    assert_resets(1'b1, port);
    $display("segment %0d cut by %0s after %0d of %0d beats and %0d of %0d results", number, port ? "both resets" : "rst_n",
             nz_head - first_nz(number), nz_beats_of(number), res_head - first_res(number), first_res(number + 1) - first_res(number));
    resume(1'b1, core_cycles, port, 4, number + 1, together);
  endtask

  // rst_n a set number of cycles after the segment's last vector beat, which reaches the
  // window handshake, then the share of the segment's rows on its way out of the lanes
  localparam int WINDOW_RESET_TRIALS = 48;

  task automatic cut_after_window(input int number, input int delay);
    int vec_end;
    start_segment(number);
    vec_end = first_vec(number + 1);
    while (vec_head < vec_end) @(posedge clk);
    if (cycle > vec_last_cycle + 1 + delay) fail($sformatf("segment %0d: the reset %0d cycles after the window is late", number, delay));
    while (cycle < vec_last_cycle + 1 + delay) @(posedge clk);
    assert_resets(1'b1, 1'b0);
    resume(1'b1, 16, 1'b0, 4, number + 1);
  endtask

  // rst_n at a given time after a core edge while result beats leave with m_res_tready
  // high, so a beat is offered at the first edge in reset unless m_res_tvalid falls at once.
  // The results of the next trial wait from its start.
  localparam int RESULT_RESET_TRIALS = 3;
  localparam real RESULT_RESET_OFFSET [RESULT_RESET_TRIALS] = '{0.615, 0.3, 1.2};

  task automatic cut_results(input int number, input real offset);
    int nz_end;
    int vec_end;
    nz_end = first_nz(number + 1);
    vec_end = first_vec(number + 1);
    while (nz_head < nz_end || vec_head < vec_end) @(posedge clk);
    wait_cycles(200);
    res_hold = 1'b0;
    wait_cycles(8);
    align_to_core(offset);
    if (m_res_tvalid !== 1'b1 || m_res_tready !== 1'b1) fail($sformatf("segment %0d: no result beat leaves at the reset", number));
    res_through_reset = 1'b1;
    host_up = 1'b0;
    checking = 1'b0;
    rst_n = 1'b0;
    #0.1;
    res_hold = 1'b1;
    $display("segment %0d cut by rst_n %0.3f ns after a clk edge, after %0d of %0d results", number, offset,
             res_head - first_res(number), first_res(number + 1) - first_res(number));
    resume(1'b1, 16, 1'b0, 4, number + 1);
    res_through_reset = 1'b0;
  endtask

  // tests

  task automatic test_plain(input int segments);
    power_on_plain();
    for (int number = 0; number < segments; number++) run_segment(number, 40000);
  endtask

  task automatic test_errors;
    power_on_plain();
    run_segment(0, 20000);
    register_write(ADDRESS_ERROR, 32'h1);
    register_expect(ADDRESS_ERROR, 32'h6, "ERROR after clearing COL");
    register_write(ADDRESS_ERROR, 32'h6);
    register_expect(ADDRESS_ERROR, 32'h0, "ERROR after clearing all");
    register_write(ADDRESS_SCRATCH, 32'hA5A5_5A5A);
    register_expect(ADDRESS_SCRATCH, 32'hA5A5_5A5A, "SCRATCH");
    register_write(ADDRESS_SCRATCH | 8'h3, 32'hFFFF_FFFF);
    register_expect(ADDRESS_SCRATCH | 8'h1, 32'hFFFF_FFFF, "SCRATCH at an unaligned address");
    register_write(ADDRESS_ID, 32'h0);
    register_expect(ADDRESS_ID | 8'h2, ID_VALUE, "ID after a write");
    register_write(ADDRESS_NNZ, 32'h0);
    register_expect(ADDRESS_NNZ, seg_memory[0][95:64], "NNZ_COUNT after a write");
    register_write(8'h20, 32'hFFFF_FFFF);
    register_expect(8'h20, 32'h0, "unmapped 0x20");
    register_expect(8'h80, 32'h0, "unmapped 0x80");
    register_expect(8'hFC, 32'h0, "unmapped 0xFC");
    register_write(ADDRESS_SCRATCH, 32'h0);
    run_segment(1, 20000);
    run_segment(2, 20000);
    register_write(ADDRESS_ERROR, 32'hFF);
    back_to_back(24);
    error_trials(3, ERROR_BIT_COL);
  endtask

  // accesses whose request rises on the first reg_clk edge that sees the acknowledge low
  task automatic back_to_back(input int count);
    logic [31:0] value;
    for (int access = 0; access < count; access++) begin
      reg_addr <= access % 3 == 2 ? ADDRESS_ID : ADDRESS_SCRATCH;
      reg_write <= access % 3 == 0;
      reg_wdata <= 32'h3C00_0000 | access;
      reg_request <= 1'b1;
      @(posedge reg_clk);
      wait_ack(1'b1, "a back-to-back access");
      value = reg_rdata;
      reg_request <= 1'b0;
      if (access % 3 == 1 && value !== (32'h3C00_0000 | (access - 1))) begin
        fail($sformatf("back-to-back access %0d: SCRATCH reads %08x", access, value));
      end
      if (access % 3 == 2 && value !== ID_VALUE) fail($sformatf("back-to-back access %0d: ID reads %08x", access, value));
      @(posedge reg_clk);
      wait_ack(1'b0, "a back-to-back access");
    end
  endtask

  // each trial sets the error one cycle later against the same request: ERROR.COL by releasing
  // a held beat, ERROR.NONFINITE by taking a non-finite row that waits at the result port.
  // a read misses the error only when it comes no earlier than the access, so at every delay
  // either the read saw it or the clear must have left it set
  localparam int ERROR_TRIALS = 32;

  task automatic error_trial(input int flag, input logic write, input int delay, output logic [31:0] during,
                             output logic [31:0] after);
    register_write(ADDRESS_ERROR, 32'hFF);
    register_expect(ADDRESS_ERROR, 32'h0, "ERROR before a trial");
    if (flag == ERROR_BIT_NONFINITE) begin
      res_hold = 1'b1;
      nz_released <= nz_released + 1;
      wait_cycles(80);
      if (m_res_tvalid !== 1'b1) fail($sformatf("error trial %0d: the non-finite row is not waiting at the result port", delay));
    end else begin
      wait_cycles(40);
    end
    @(posedge reg_clk);
    fork
      begin
        wait_cycles(delay);
        if (flag == ERROR_BIT_NONFINITE) begin
          // off the edge, so that the result sink sees it at the next one
          #0.1 res_hold = 1'b0;
        end else begin
          nz_released <= nz_released + 1;
        end
      end
      begin
        @(posedge reg_clk);
        reg_addr <= ADDRESS_ERROR;
        reg_write <= write;
        reg_wdata <= 32'h1 << flag;
        reg_request <= 1'b1;
        @(posedge reg_clk);
        wait_ack(1'b1, "an error trial");
        during = reg_rdata;
        reg_request <= 1'b0;
        @(posedge reg_clk);
        wait_ack(1'b0, "an error trial");
      end
    join
    wait_cycles(40);
    register_access(1'b0, ADDRESS_ERROR, 32'h0, after);
  endtask

  task automatic error_trials(input int number, input int flag);
    logic [31:0] during;
    logic [31:0] after;
    logic seen [ERROR_TRIALS];
    logic kept [ERROR_TRIALS];
    int first_unseen;
    string name;
    name = flag == ERROR_BIT_NONFINITE ? "NONFINITE" : "COL";
    start_segment(number);
    for (int delay = 0; delay < ERROR_TRIALS; delay++) begin
      error_trial(flag, 1'b0, delay, during, after);
      seen[delay] = during[flag];
      if (after !== 32'h1 << flag) fail($sformatf("error trial %0d: ERROR reads %08x after ERROR.%s was set", delay, after, name));
    end
    for (int delay = 0; delay < ERROR_TRIALS; delay++) begin
      error_trial(flag, 1'b1, delay, during, after);
      kept[delay] = after[flag];
      if ((after & ~(32'h1 << flag)) !== 32'h0) fail($sformatf("error trial %0d: ERROR reads %08x", delay, after));
    end
    first_unseen = ERROR_TRIALS;
    for (int delay = ERROR_TRIALS - 1; delay >= 0; delay--) begin
      if (!seen[delay]) first_unseen = delay;
      if (!seen[delay] && !kept[delay]) fail($sformatf("error trial %0d: ERROR.%s cleared by a write in the cycle that set it", delay, name));
    end
    if (first_unseen == 0 || first_unseen == ERROR_TRIALS) fail($sformatf("ERROR.%s trials do not reach both sides of the access", name));
    $display("ERROR.%s trials: the read misses the error from delay %0d", name, first_unseen);
    finish_segment(number, 20000);
    check_registers(number);
  endtask

  // reads while a segment streams

  // the bounds come from the model's beats that the host has taken so far, counted
  // from power-on, so these reads serve only runs without a core reset. Each read
  // must lie between its bounds at the request and at the acknowledge, and no
  // counter may go back, so a read that mixes bits of two values fails.
  localparam int WATCH_ERROR = 0;
  localparam int WATCH_NNZ = 1;
  localparam int WATCH_ROWS = 2;
  localparam int WATCH_MATRICES = 3;
  localparam int WATCH_WINDOWS = 4;
  localparam int WATCH_ALL = 5'b11111;
  localparam logic [7:0] WATCH_ADDRESS [5] = '{ADDRESS_ERROR, ADDRESS_NNZ, ADDRESS_ROWS, ADDRESS_MATRICES, ADDRESS_WINDOWS};
  localparam string WATCH_NAME [5] = '{"ERROR", "NNZ_COUNT", "ROW_COUNT", "MATRIX_COUNT", "WINDOW_COUNT"};

  logic watch_stop = 1'b0;
  logic windows_aligned = 1'b0;
  longint nonfinite_cleared = 0;

  // with windows_aligned, a read of WINDOW_COUNT is raised once the vector stream has
  // taken this beat of a window, which places its access before the swap (seven cycles
  // after the last beat while the marker waits) and its capture after it.
  localparam int WINDOW_READ_BEAT = 241;

  function automatic longint lowest(input int kind);
    case (kind)
      WATCH_NNZ: return records_in_rows;
      WATCH_ROWS: return rows_taken;
      WATCH_MATRICES: return matrices_taken;
      WATCH_WINDOWS: return windows_started > 0 ? windows_started - 1 : 0;
      default: return nonfinite_taken;
    endcase
  endfunction

  function automatic longint highest(input int kind);
    case (kind)
      WATCH_NNZ: return nz_records;
      WATCH_ROWS: return rows_taken;
      WATCH_MATRICES: return matrices_taken;
      WATCH_WINDOWS: return windows_complete < window_ends_taken + 1 ? windows_complete : window_ends_taken + 1;
      default: return nonfinite_taken;
    endcase
  endfunction

  task automatic watched_read(input int number, input int kind, input logic [31:0] previous, output logic [31:0] value);
    longint low;
    longint high;
    logic [31:0] allowed;
    if (kind == WATCH_WINDOWS && windows_aligned) begin
      while (vec_in_window < WINDOW_READ_BEAT && int'(vec_segment(vec_head)) == number && !watch_stop) @(posedge clk);
    end
    @(posedge reg_clk);
    reg_addr <= WATCH_ADDRESS[kind];
    reg_write <= 1'b0;
    reg_request <= 1'b1;
    low = lowest(kind);
    @(posedge reg_clk);
    wait_ack(1'b1, "a read while rows stream");
    value = reg_rdata;
    high = highest(kind);
    reg_request <= 1'b0;
    @(posedge reg_clk);
    wait_ack(1'b0, "a read while rows stream");
    if (kind == WATCH_ERROR) begin
      allowed = seg_memory[number][63:32];
      if ((value & ~allowed) != 0 || (previous & ~value) != 0) begin
        fail($sformatf("segment %0d: ERROR reads %08x while rows stream, after %08x, with %08x at the end", number, value, previous, allowed));
      end
      if (low > nonfinite_cleared && !value[ERROR_BIT_NONFINITE]) fail($sformatf("segment %0d: ERROR reads %08x after a non-finite row", number, value));
      if (high == nonfinite_cleared && value[ERROR_BIT_NONFINITE]) fail($sformatf("segment %0d: ERROR reads %08x before any non-finite row", number, value));
    end else if (longint'(value) < low || longint'(value) > high || value < previous) begin
      fail($sformatf("segment %0d: %s reads %0d while rows stream, expected %0d to %0d and not below %0d", number, WATCH_NAME[kind], value,
                     low, high, previous));
    end
  endtask

  task automatic watch_registers(input int number, input int kinds);
    logic [31:0] previous [5];
    logic [31:0] value;
    int reads;
    reads = 0;
    foreach (previous[kind]) previous[kind] = 32'h0;
    while (!watch_stop) begin
      for (int kind = 0; kind < 5 && !watch_stop; kind++) begin
        if (kinds[kind]) begin
          watched_read(number, kind, previous[kind], value);
          previous[kind] = value;
          reads++;
        end
      end
    end
    $display("segment %0d: %0d register reads while rows streamed", number, reads);
  endtask

  task automatic run_watched(input int number, input int limit, input int kinds);
    start_segment(number);
    watch_stop = 1'b0;
    fork
      begin
        finish_segment(number, limit);
        watch_stop = 1'b1;
      end
      watch_registers(number, kinds);
    join
    check_registers(number);
  endtask

  task automatic clear_errors(input logic [31:0] flags);
    register_write(ADDRESS_ERROR, flags);
    if (flags[ERROR_BIT_NONFINITE]) nonfinite_cleared = nonfinite_taken;
  endtask

  task automatic test_random;
    nz_stall_percent = 30;
    vec_stall_percent = 20;
    res_ready_percent = 60;
    power_on_plain();
    run_watched(0, 60000, WATCH_ALL);
  endtask

  // one finite segment, then one segment for each kind of non-finite row, each followed by a clear
  localparam int NONFINITE_SEGMENTS = 14;

  task automatic test_nonfinite;
    power_on_plain();
    run_segment(0, 20000);
    for (int number = 1; number <= NONFINITE_SEGMENTS; number++) begin
      run_segment(number, 20000);
      clear_errors(32'h1 << ERROR_BIT_NONFINITE);
      register_expect(ADDRESS_ERROR, 32'h0, "ERROR after clearing NONFINITE");
    end
    error_trials(NONFINITE_SEGMENTS + 1, ERROR_BIT_NONFINITE);
    clear_errors(32'hFF);

    // a slow nonzero stream, so that a counter moves by a few counts within one read
    nz_stall_percent = 85;
    run_watched(NONFINITE_SEGMENTS + 2, 40000, WATCH_ALL & ~(1 << WATCH_WINDOWS));
    nz_stall_percent = 0;
    windows_aligned = 1'b1;
    run_watched(NONFINITE_SEGMENTS + 3, 40000, 1 << WATCH_WINDOWS);
  endtask

  task automatic test_window;
    power_on_plain();
    run_segment(0, 20000);
    run_segment(1, 20000);
    run_segment(2, 20000);
    run_segment(3, 40000);
    res_pause_after_last = 40;
    run_segment(4, 40000);
    res_pause_after_last = 0;
    run_segment(5, 40000);
    next_case("window_burst");
    finish_segment(0, 40000);
    check_registers(0);
  endtask

  task automatic measure_segment(input int number, output longint span);
    longint first;
    longint beats;
    start_segment(number);
    first = -1;
    beats = nz_beats_of(number);
    while (first < 0) begin
      @(posedge clk);
      if (nz_taken > 0) first = nz_last_cycle;
    end
    finish_segment(number, 20000);
    if (nz_last_cycle - first + 1 != beats) begin
      fail($sformatf("segment %0d: %0d beats took %0d cycles at the port", number, beats, nz_last_cycle - first + 1));
    end
    span = res_last_cycle - first + 1;
    check_registers(number);
  endtask

  task automatic test_bursts;
    longint reference;
    longint burst;
    longint figure;
    power_on_plain();
    run_segment(0, 20000);
    wait_cycles(100);
    measure_segment(1, reference);
    measure_segment(2, burst);
    figure = 128 + burst - reference;
    $display("FIGURE burst_cycles %0d", figure);
    if (figure > 130) fail($sformatf("the short-row burst took %0d cycles against the 128-cycle ideal", figure));
    res_hold = 1'b1;
    start_segment(3);
    while (int'(nz_segment(nz_head)) == 3) @(posedge clk);
    wait_cycles(200);
    res_hold = 1'b0;
    finish_segment(3, 20000);
    check_registers(3);
    res_hold = 1'b1;
    start_segment(4);
    wait_cycles(4000);
    $display("segment 4: %0d of %0d beats taken while m_res_tready was low", nz_head - first_nz(4), nz_beats_of(4));
    res_hold = 1'b0;
    finish_segment(4, 20000);
    check_registers(4);
    start_segment(5);
    while (int'(nz_segment(nz_head)) == 5) begin
      res_hold = 1'b1;
      wait_cycles(300);
      res_hold = 1'b0;
      wait_cycles(200);
    end
    finish_segment(5, 20000);
    check_registers(5);
  endtask

  // the rate is counted from beat WORKLOAD_MARK_BEAT on, once the input buffer and the lane
  // FIFOs are full, so that they cannot hide a lost cycle at a window swap
  localparam int WORKLOAD_MARK_BEAT = 200;

  task automatic measure_rate(input int number, output real rate, output longint from_cycle);
    nz_mark_beat = WORKLOAD_MARK_BEAT;
    start_segment(number);
    finish_segment(number, 40000);
    nz_mark_beat = 0;
    if (nz_mark_cycle < 0) fail($sformatf("segment %0d: beat %0d was never taken", number, WORKLOAD_MARK_BEAT));
    if (!nz_pushed_back) fail($sformatf("segment %0d: s_nz_tready never fell before beat %0d", number, WORKLOAD_MARK_BEAT));
    rate = real'(nz_records - nz_mark_records) * 1000.0 / real'(nz_last_cycle - nz_mark_cycle);
    from_cycle = nz_mark_cycle;
    $display("segment %0d: %0d beats after beat %0d in %0d cycles", number, nz_beats_of(number) - WORKLOAD_MARK_BEAT,
             WORKLOAD_MARK_BEAT, nz_last_cycle - nz_mark_cycle);
  endtask

  // the power windows take 1,500 cycles of the steady state, to keep the netlist runs short
  localparam int POWER_WINDOW_CYCLES = 1500;

  task automatic test_workload;
    real rate;
    longint from_cycle;
    real load_start;
    real load_end;
    real idle_start;
    measure_rate(0, rate, from_cycle);
    load_start = real'(from_cycle) * period_ns;
    load_end = real'(from_cycle + POWER_WINDOW_CYCLES) * period_ns;
    $display("FIGURE nnz_per_kcycle %0.1f", rate);
    $display("FIGURE load_start_ns %0.1f", load_start);
    $display("FIGURE load_end_ns %0.1f", load_end);
    wait_cycles(200);
    idle_start = $realtime;
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    wait_cycles(int'((load_end - load_start) / period_ns));
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    check_registers(0);

    // windows of the least length that the interface rates for one beat per cycle
    measure_rate(1, rate, from_cycle);
    $display("FIGURE tight_nnz_per_kcycle %0.1f", rate);
    check_registers(1);
  endtask

  // mid-traffic resets

  task automatic test_reset_core;
    power_on_plain();
    cut_segment(0, 40, 1'b0, 50);
    finish_segment(1, 40000);
    check_registers(1);
    cut_segment(2, 16, 1'b0, 20);
    finish_segment(3, 40000);
    check_registers(3);
    cut_segment(4, 16, 1'b0, 70);
    cut_segment(5, 16, 1'b0, 35);
    finish_segment(6, 40000);
    check_registers(6);
    transfer_trials(1'b1, 1'b0);
    run_segment(7, 40000);
    for (int delay = 0; delay < WINDOW_RESET_TRIALS; delay++) cut_after_window(8 + delay, delay);
    finish_segment(8 + WINDOW_RESET_TRIALS, 40000);
    check_registers(8 + WINDOW_RESET_TRIALS);
    res_hold = 1'b1;
    start_segment(9 + WINDOW_RESET_TRIALS);
    for (int trial = 0; trial < RESULT_RESET_TRIALS; trial++) begin
      cut_results(9 + WINDOW_RESET_TRIALS + trial, RESULT_RESET_OFFSET[trial]);
    end
    res_hold = 1'b0;
    finish_segment(9 + WINDOW_RESET_TRIALS + RESULT_RESET_TRIALS, 40000);
    check_registers(9 + WINDOW_RESET_TRIALS + RESULT_RESET_TRIALS);
  endtask

  task automatic test_reset_reg;
    logic [31:0] count;
    logic [31:0] previous;
    power_on_plain();
    start_segment(0);
    previous = 0;
    repeat (6) begin
      register_access(1'b0, ADDRESS_NNZ, 32'h0, count);
      if (count < previous) fail($sformatf("NNZ_COUNT went back from %08x to %08x", previous, count));
      previous = count;
    end
    @(posedge reg_clk);
    reg_addr <= ADDRESS_NNZ;
    reg_write <= 1'b0;
    reg_request <= 1'b1;
    repeat (3) @(posedge reg_clk);
    assert_resets(1'b0, 1'b1);
    reg_request <= 1'b0;
    resume(1'b0, 0, 1'b1, 6, 0);
    finish_segment(0, 40000);
    check_registers(0);
    transfer_trials(1'b0, 1'b1);
    run_segment(1, 40000);
  endtask

  task automatic test_reset_both;
    resume(1'b1, 16, 1'b1, 4, 0);
    watch_register_port = 1'b1;
    finish_segment(0, 40000);
    check_registers(0);
    cut_segment(1, 16, 1'b1, 40);
    finish_segment(2, 40000);
    check_registers(2);
    transfer_trials(1'b1, 1'b1);
    run_segment(3, 40000);
    cut_segment(4, 16, 1'b1, 40, 1'b1);
    finish_segment(5, 40000);
    check_registers(5);
  endtask

  // resets in each cycle of a register write

  logic [31:0] scratch_known = 32'h0;
  int acknowledged_trials = 0;
  int port_resets_on_ack = 0;

  // a write is acknowledged before the reset when reg_ack rose before the reset was
  // asserted, or for rst_n also at the first reg_clk edge after it
  task automatic trial_write(input logic core, input logic port, input int delay, input logic [31:0] value);
    logic acknowledged;
    realtime request_time;
    realtime reset_time;
    logic [31:0] read_back;
    @(posedge reg_clk);
    request_time = $realtime;
    reset_time = 0.0;
    reg_addr <= ADDRESS_SCRATCH;
    reg_write <= 1'b1;
    reg_wdata <= value;
    reg_request <= 1'b1;
    fork
      begin
        int waited = 0;
        @(posedge reg_clk);
        while (!(reg_ack === 1'b1 && reg_link)) begin
          @(posedge reg_clk);
          waited++;
          if (!reg_link) break;
          if (waited > 200) fail($sformatf("trial at %0d: the write is never acknowledged", delay));
        end
        if (reg_link) begin
          repeat (3) @(posedge reg_clk);
          reg_request <= 1'b0;
          @(posedge reg_clk);
          wait_ack(1'b0, "a trial write");
        end
      end
      begin
        wait_cycles(delay);
        assert_resets(core, port);
        reset_time = $realtime;
        if (port) reg_request <= 1'b0;
        release_resets(core ? 16 : 0, port ? 4 : 0);
      end
    join
    reg_request <= 1'b0;
    acknowledged = ack_rise_time > request_time && (ack_rise_time < reset_time || core && ack_rise_time == core_reset_edge_time);
    if (acknowledged) acknowledged_trials++;
    wait_cycles(24);
    reg_link = 1'b1;
    host_up = 1'b1;
    checking = 1'b1;
    register_access(1'b0, ADDRESS_SCRATCH, 32'h0, read_back);
    if (core) begin
      if (acknowledged && read_back !== 32'h0) fail($sformatf("trial at %0d: an acknowledged write was repeated after rst_n (SCRATCH %08x)", delay, read_back));
      if (!acknowledged && !port && read_back !== value) fail($sformatf("trial at %0d: a held write was lost over rst_n (SCRATCH %08x)", delay, read_back));
      if (port && read_back !== 32'h0) fail($sformatf("trial at %0d: SCRATCH %08x after both resets", delay, read_back));
    end else if (read_back !== value && read_back !== scratch_known) begin
      fail($sformatf("trial at %0d: SCRATCH %08x after reg_rst_n, expected %08x or %08x", delay, read_back, scratch_known, value));
    end
    scratch_known = read_back;
    register_expect(ADDRESS_ID, ID_VALUE, "ID after a trial");
  endtask

  // a port reset must meet a high reg_ack between reg_clk edges in some trial
  task automatic transfer_trials(input logic core, input logic port);
    acknowledged_trials = 0;
    port_resets_on_ack = 0;
    for (int delay = 0; delay < 160; delay += 3) begin
      trial_write(core, port, delay, 32'hC0DE_0000 | delay);
    end
    $display("register write trials: 54, %0d acknowledged before the reset, %0d with reg_rst_n on a high reg_ack", acknowledged_trials,
             port_resets_on_ack);
    if (port && port_resets_on_ack == 0) fail("no trial asserts reg_rst_n while reg_ack is high");
  endtask

  // sequence

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    scan_state = scan_state ^ (64'(seed) << 32);
    read_case(test_name == "random" ? $sformatf("random%0d", seed) : test_name);
    case (test_name)
      "directed": test_plain(5);
      "special": test_plain(2);
      "errors": test_errors();
      "random": test_random();
      "window": test_window();
      "bursts": test_bursts();
      "workload": begin
        power_on_plain();
        test_workload();
      end
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "nonfinite": test_nonfinite();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(8);
    $display("releases of rst_n: %0d, first-cycle beats taken by clk edge %0d at the latest (%0d nonzero, %0d vector)",
             core_releases, latest_service_edge, nz_service_checks, vec_service_checks);
    $display("requests at the release: %0d (%0d held through rst_n), acknowledged by reg_clk edge %0d at the latest",
             release_requests, held_requests, latest_ack_edge);
    if (~scan_seen_high != '0 || ~scan_seen_low != '0) begin
      fail($sformatf("scan_in bits %010x never toggled", ~(scan_seen_high & scan_seen_low)));
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog

  initial begin
    #2_000_000;
    fail($sformatf("watchdog: test %s still running at 2 ms", test_name));
  end

endmodule
