`timescale 1ns/100fs

// Vector player and pin checker of the replication unit.
module bier_frr_tb;

  // RECORD TYPES
  localparam logic [7:0] TYPE_DESC = 8'h01;
  localparam logic [7:0] TYPE_LIVE = 8'h02;
  localparam logic [7:0] TYPE_APB = 8'h03;
  localparam logic [7:0] TYPE_RESET = 8'h04;
  localparam logic [7:0] TYPE_COPY = 8'h10;
  localparam logic [7:0] TYPE_ACCEPT = 8'h11;
  localparam logic [7:0] TYPE_WINDOW = 8'h20;
  localparam logic [7:0] TYPE_END = 8'h7f;

  localparam int MAX_RECORDS = 1 << 18;
  localparam int KEYS = 1 << 15;
  localparam int MAX_WINDOWS = 16;
  localparam int MAX_IDLE = 64;
  localparam int SLICES = 4;
  localparam int STREAMS = 4;

  // WINDOW KINDS
  // Kinds 0 and 1 are the figures engine_copy_rate and copies_per_cycle.
  localparam int WINDOW_IDLE = 2;
  localparam int WINDOW_TRAFFIC = 3;

  // TIMES IN UNITS OF 100 FS
  localparam longint PCLK_PERIOD = 100000;
  localparam longint PCLK_HIGH = 50000;
  localparam longint PCLK_FIRST_RISE = 5005;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // DUT PINS
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          pclk = 1'b0;
  logic          presetn = 1'b0;
  logic [3:0]    desc_valid = '0;
  logic [3:0]    desc_ready;
  logic [1023:0] desc_bitstring = '0;
  logic [159:0]  desc_header = '0;
  logic [3:0]    copy_valid;
  logic [3:0]    copy_kind;
  logic [19:0]   copy_id;
  logic [159:0]  copy_header;
  logic [1023:0] copy_bitstring;
  logic [255:0]  copy_encap;
  logic [255:0]  live_up = '0;
  logic          psel = 1'b0;
  logic          penable = 1'b0;
  logic          pwrite = 1'b0;
  logic [15:0]   paddr = '0;
  logic [31:0]   pwdata = '0;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [8:0]    scan_in = '0;
  logic [8:0]    scan_out;

  bier_frr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_bitstring (desc_bitstring),
    .desc_header    (desc_header),
    .copy_valid     (copy_valid),
    .copy_kind      (copy_kind),
    .copy_id        (copy_id),
    .copy_header    (copy_header),
    .copy_bitstring (copy_bitstring),
    .copy_encap     (copy_encap),
    .live_up        (live_up),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RECORDS
  logic [639:0] records [MAX_RECORDS];
  int           next_same [MAX_RECORDS];   // next record of the same type and index
  int           first_of [KEYS];
  int           end_line;
  longint       end_edge;
  string        file_name;
  bit           loaded = 1'b0;

  function automatic logic [7:0] type_of(int line);
    return records[line][639:632];
  endfunction

  function automatic longint when_of(int line);
    longint value;
    value = 0;
    value[31:0] = records[line][631:600];
    return value;
  endfunction

  function automatic int index_of(int line);
    return int'(records[line][599:592]);
  endfunction

  function automatic int first_record(logic [7:0] kind, int index);
    return first_of[{kind[6:0], index[7:0]}];
  endfunction

  function automatic longint larger(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // FAILURE REPORT
  longint now_t = 0;
  bit     failed = 1'b0;
  bit     finished = 1'b0;

  function automatic string time_text();
    return $sformatf("%0d.%04d ns", now_t / 10000, now_t % 10000);
  endfunction

  task automatic fail(string message, int line = -1, string pins = "");
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (t = %s)", message, time_text());
      if (line >= 0) begin
        $display("  record at line %0d of %s: %h", line + 1, file_name, records[line]);
      end
      if (pins != "") begin
        $display("  pins: %s", pins);
      end
    end
  endtask

  // CLOCK AND RESET STATE
  longint period = 8510;
  longint half_period = 4255;
  longint clk_edge = 0;                  // last rising edge of clk
  longint pclk_edge = -1;                // last rising edge of pclk
  int     reset_next [2];
  bit     reset_asserted [2] = '{1'b1, 1'b1};
  bit     reset_released [2] = '{1'b0, 1'b0};

  // STIMULUS AND CHECK STATE
  int     desc_next [SLICES];
  int     desc_current [SLICES];
  longint desc_accepted [SLICES];        // edge of the last handshake
  bit     handshake [SLICES];
  int     accept_next [SLICES];
  int     copy_next [STREAMS];
  int     live_next;
  logic [255:0] live_seen [8];           // live_up as sampled at recent edges
  int     primary_copies = 0;

  typedef enum int {APB_IDLE, APB_SETUP, APB_ACCESS, APB_DONE} apb_phase_t;
  apb_phase_t apb_phase = APB_IDLE;
  int     apb_next;
  int     apb_current = -1;
  longint apb_complete_edge = -1;

  int     windows = 0;
  int     window_figure [MAX_WINDOWS];
  longint window_first [MAX_WINDOWS];
  longint window_last [MAX_WINDOWS];
  longint window_divisor [MAX_WINDOWS];
  longint window_copies [MAX_WINDOWS];
  int     idle_windows = 0;
  int     idle_next = 0;
  longint idle_first [MAX_IDLE];
  longint idle_last [MAX_IDLE];
  longint traffic_first = -1;
  longint traffic_last = -1;

  // LOADING
  task automatic load();
    string test_name;
    string seed_text;
    string cases = "tests/cases";  // folder of the vector files; +cases=DIR for another copy's
    real   period_ns;
    logic [7:0] kind;
    int    index;
    int    key;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      return;
    end
    void'($value$plusargs("cases=%s", cases));
    if ($value$plusargs("seed=%s", seed_text)) begin
      file_name = {cases, "/", test_name, "_", seed_text, ".hex"};
    end else begin
      file_name = {cases, "/", test_name, ".hex"};
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period = longint'(period_ns * 10000.0);
    end
    half_period = period / 2;
    if (period < 2) begin
      fail($sformatf("+period_ns gives a period of %0d x 100 fs", period));
      return;
    end

    $readmemh(file_name, records);

    // Unread lines are X in four-state simulators and 0 in Verilator, so either ends the scan with an error.
    end_line = -1;
    for (int line = 0; line < MAX_RECORDS && end_line < 0 && !failed; line++) begin
      kind = type_of(line);
      index = index_of(line);
      if ((^records[line][639:592]) === 1'bx || kind == 8'h00) begin
        fail($sformatf("no END record: line %0d of %s is missing, empty or unreadable", line + 1, file_name));
      end else if (kind == TYPE_END) begin
        end_line = line;
      end else if (kind == TYPE_DESC || kind == TYPE_COPY || kind == TYPE_ACCEPT) begin
        if (index >= 4) fail("index out of range", line);
      end else if (kind == TYPE_LIVE) begin
        if (index != 0) fail("index out of range", line);
      end else if (kind == TYPE_APB || kind == TYPE_RESET) begin
        if (index >= 2) fail("index out of range", line);
      end else if (kind == TYPE_WINDOW) begin
        if (index > WINDOW_TRAFFIC) fail("index out of range", line);
      end else begin
        fail($sformatf("unknown record type %h", kind), line);
      end
    end
    if (failed) return;
    if (end_line < 0) begin
      fail($sformatf("no END record in the first %0d lines of %s", MAX_RECORDS, file_name));
      return;
    end
    end_edge = when_of(end_line);

    // per type and index chains
    for (int slot = 0; slot < KEYS; slot++) begin
      first_of[slot] = -1;
    end
    for (int line = end_line - 1; line >= 0; line--) begin
      key = int'({records[line][638:632], records[line][599:592]});
      next_same[line] = first_of[key];
      first_of[key] = line;
    end

    for (int slice = 0; slice < SLICES; slice++) begin
      desc_next[slice] = first_record(TYPE_DESC, slice);
      desc_current[slice] = -1;
      desc_accepted[slice] = -1;
      handshake[slice] = 1'b0;
      accept_next[slice] = first_record(TYPE_ACCEPT, slice);
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      copy_next[stream] = first_record(TYPE_COPY, stream);
    end
    live_next = first_record(TYPE_LIVE, 0);
    for (apb_next = 0; apb_next < end_line && type_of(apb_next) != TYPE_APB; apb_next++) begin
    end
    if (apb_next == end_line) apb_next = -1;

    // reset records
    for (int which = 0; which < 2; which++) begin
      longint previous_release;
      reset_next[which] = first_record(TYPE_RESET, which);
      if (reset_next[which] < 0) begin
        fail($sformatf("no RESET record for %s", (which != 0) ? "presetn" : "rst_n"));
        return;
      end
      previous_release = -1;
      for (int line = reset_next[which]; line >= 0; line = next_same[line]) begin
        if (records[line][127:64] > records[line][63:0] || longint'(records[line][127:64]) <= previous_release) begin
          fail("RESET assert and release times out of order", line);
          return;
        end
        previous_release = longint'(records[line][63:0]);
      end
    end

    // windows
    for (int line = 0; line < end_line; line++) begin
      if (type_of(line) == TYPE_WINDOW) begin
        if (when_of(line) > longint'(records[line][31:0]) || longint'(records[line][31:0]) > end_edge) begin
          fail("WINDOW record with an empty range or a range past END", line);
          return;
        end
      end
      if (type_of(line) == TYPE_WINDOW && index_of(line) == WINDOW_IDLE) begin
        // Idle windows come in time order, apart, and after the first rst_n release, so that no
        // plane is judged before the reset has acted.
        if (idle_windows == MAX_IDLE) begin
          fail("too many idle WINDOW records", line);
          return;
        end
        idle_first[idle_windows] = when_of(line);
        idle_last[idle_windows] = longint'(records[line][31:0]);
        if (idle_first[idle_windows] * period <= longint'(records[first_record(TYPE_RESET, 0)][63:0]) ||
            (idle_windows > 0 && idle_first[idle_windows] <= idle_last[idle_windows - 1])) begin
          fail("idle WINDOW record before the first rst_n release or out of order", line);
          return;
        end
        idle_windows++;
      end else if (type_of(line) == TYPE_WINDOW && index_of(line) == WINDOW_TRAFFIC) begin
        if (traffic_first >= 0) begin
          fail("more than one traffic WINDOW record", line);
          return;
        end
        traffic_first = when_of(line);
        traffic_last = longint'(records[line][31:0]);
      end else if (type_of(line) == TYPE_WINDOW) begin
        if (windows == MAX_WINDOWS) begin
          fail("too many WINDOW records", line);
          return;
        end
        window_figure[windows] = index_of(line);
        window_first[windows] = when_of(line);
        window_last[windows] = longint'(records[line][31:0]);
        window_divisor[windows] = longint'(records[line][39:32]);
        window_copies[windows] = 0;
        if (window_divisor[windows] == 0) begin
          fail("WINDOW record with a zero divisor", line);
          return;
        end
        windows++;
      end
    end

    $display("bench: %s, %0d records, END at clk edge %0d, period %0d x 100 fs", file_name, end_line + 1,
             end_edge, period);
    loaded = 1'b1;
  endtask

  // PIN GUARDS
  task automatic check_reset_guards();
    if (rst_n === 1'b0 && (desc_ready !== 4'b0 || copy_valid !== 4'b0)) begin
      fail("desc_ready or copy_valid not low while rst_n is low", -1,
           $sformatf("desc_ready %b copy_valid %b", desc_ready, copy_valid));
    end
    if (presetn === 1'b0 && pready !== 1'b0) begin
      fail("pready not low while presetn is low", -1, $sformatf("pready %b", pready));
    end
  endtask

  task automatic check_core_unknowns();
    if (!reset_released[0]) return;
    if ((^desc_ready) === 1'bx || (^copy_valid) === 1'bx) begin
      fail("desc_ready or copy_valid unknown after the first rst_n release", -1,
           $sformatf("desc_ready %b copy_valid %b", desc_ready, copy_valid));
    end
  endtask

  // RESETS
  function automatic longint reset_time(int which);
    int line;
    line = reset_next[which];
    if (line < 0) return NEVER;
    return reset_asserted[which] ? longint'(records[line][63:0]) : longint'(records[line][127:64]);
  endfunction

  task automatic reset_event(int which);
    int line;
    line = reset_next[which];
    if (now_t > 0 && (now_t % period == 0 ||
        (now_t >= PCLK_FIRST_RISE && (now_t - PCLK_FIRST_RISE) % PCLK_PERIOD == 0))) begin
      fail("RESET time falls on a rising clock edge", line);
    end
    if (reset_asserted[which]) begin
      reset_asserted[which] = 1'b0;
      reset_released[which] = 1'b1;
      reset_next[which] = next_same[line];
    end else begin
      reset_asserted[which] = 1'b1;
    end
    if (which == 0) begin
      rst_n = !reset_asserted[0];
    end else begin
      presetn = !reset_asserted[1];
    end
  endtask

  // CLK RISING EDGE
  task automatic clk_rise();
    longint edge_number;
    edge_number = clk_edge + 1;
    check_core_unknowns();
    for (int slice = 0; slice < SLICES; slice++) begin
      handshake[slice] = (desc_valid[slice] === 1'b1) && (desc_ready[slice] === 1'b1);
    end
    live_seen[edge_number[2:0]] = live_up;

    // Every SRAM model reads this flag at the edge and fails a plane enabled while the unit is idle.
    while (idle_next < idle_windows && idle_last[idle_next] < edge_number) idle_next++;
    fakeram7_64x256_bench::unit_idle = idle_next < idle_windows && idle_first[idle_next] <= edge_number;

    clk = 1'b1;
    clk_edge = edge_number;
  endtask

  // COPIES AFTER EDGE m
  function automatic string copy_pins(int stream);
    return $sformatf("stream %0d valid %b kind %b id %h header %h encap %h bitstring %h", stream,
                     copy_valid[stream], copy_kind[stream], copy_id[stream*5 +: 5],
                     copy_header[stream*40 +: 40], copy_encap[stream*64 +: 64],
                     copy_bitstring[stream*256 +: 256]);
  endfunction

  task automatic check_copies(longint m);
    int line;
    logic         kind;
    logic [4:0]   id;
    logic [39:0]  header;
    logic [255:0] bits;
    logic [63:0]  encap;
    logic [255:0] live;
    longint       sampled;
    bit           same;

    for (int stream = 0; stream < STREAMS; stream++) begin
      kind = copy_kind[stream];
      id = copy_id[stream*5 +: 5];
      header = copy_header[stream*40 +: 40];
      bits = copy_bitstring[stream*256 +: 256];
      encap = copy_encap[stream*64 +: 64];
      line = copy_next[stream];

      if (copy_valid[stream] === 1'b1) begin
        if (line < 0) begin
          fail($sformatf("copy on stream %0d after edge %0d, but no COPY record is left", stream, m), -1,
               copy_pins(stream));
        end else if (when_of(line) != m) begin
          fail($sformatf("copy on stream %0d after edge %0d, but its next COPY record is for edge %0d", stream,
                         m, when_of(line)), line, copy_pins(stream));
        end else begin
          same = (kind === records[line][301]) && (id === records[line][300:296]) &&
                 (header === records[line][295:256]) && (bits === records[line][255:0]);
          if (records[line][366] && encap !== records[line][365:302]) same = 1'b0;
          if (!same) begin
            fail($sformatf("copy on stream %0d after edge %0d differs from its record", stream, m), line,
                 copy_pins(stream));
          end
          copy_next[stream] = next_same[line];
        end

        // Primary copies must honour live_up as sampled five edges before the copy leaves.
        if (kind === 1'b0) begin
          sampled = m - 5;
          live = live_seen[sampled[2:0]];
          primary_copies++;
          if (m < 6 || live[{header[39:37], id}] !== 1'b1) begin
            fail($sformatf("primary copy on stream %0d after edge %0d to neighbor %0d of sub-domain %0d, which was down at edge %0d",
                           stream, m, id, header[39:37], m - 5), line, copy_pins(stream));
          end
        end

        for (int window = 0; window < windows; window++) begin
          if (m >= window_first[window] && m <= window_last[window]) window_copies[window]++;
        end
      end else if (copy_valid[stream] === 1'b0) begin
        if (reset_released[0] && {kind, id, header, bits, encap} !== '0) begin
          fail($sformatf("copy fields of stream %0d not zero while copy_valid is 0 after edge %0d", stream, m),
               -1, copy_pins(stream));
        end
        if (line >= 0 && when_of(line) <= m) begin
          fail($sformatf("no copy on stream %0d after edge %0d", stream, when_of(line)), line,
               copy_pins(stream));
        end
      end
    end
  endtask

  // DESCRIPTORS AND LIVENESS FOR EDGE k+1
  task automatic drive_core_inputs(longint k);
    int line;

    for (int slice = 0; slice < SLICES; slice++) begin
      if (handshake[slice]) begin
        handshake[slice] = 1'b0;
        line = accept_next[slice];
        if (desc_current[slice] < 0) begin
          fail($sformatf("slice %0d handshake at edge %0d without an offered descriptor", slice, k));
        end else if (line < 0) begin
          fail($sformatf("slice %0d handshake at edge %0d, but no ACCEPT record is left", slice, k),
               desc_current[slice]);
        end else if (when_of(line) != k) begin
          fail($sformatf("slice %0d handshake at edge %0d, but its next ACCEPT record is for edge %0d", slice,
                         k, when_of(line)), line);
        end else begin
          accept_next[slice] = next_same[line];
        end
        desc_accepted[slice] = k;
        desc_current[slice] = -1;
      end

      line = accept_next[slice];
      if (line >= 0 && when_of(line) <= k) begin
        fail($sformatf("slice %0d made no handshake at edge %0d", slice, when_of(line)), line,
             $sformatf("desc_valid %b desc_ready %b", desc_valid, desc_ready));
      end

      line = desc_next[slice];
      if (desc_current[slice] < 0 && line >= 0) begin
        if (larger(when_of(line), desc_accepted[slice] + 1) <= k + 1) begin
          desc_current[slice] = line;
          desc_next[slice] = next_same[line];
        end
      end

      line = desc_current[slice];
      if (line >= 0) begin
        desc_valid[slice] = 1'b1;
        desc_header[slice*40 +: 40] = records[line][295:256];
        desc_bitstring[slice*256 +: 256] = records[line][255:0];
      end else begin
        desc_valid[slice] = 1'b0;
        desc_header[slice*40 +: 40] = '0;
        desc_bitstring[slice*256 +: 256] = '0;
      end
    end

    while (live_next >= 0 && when_of(live_next) <= k + 1) begin
      live_up = records[live_next][255:0];
      live_next = next_same[live_next];
    end
  endtask

  // CLK FALLING EDGE
  task automatic clk_fall();
    check_core_unknowns();
    check_copies(clk_edge);
    clk = 1'b0;
    drive_core_inputs(clk_edge);
  endtask

  // APB MASTER
  function automatic string apb_pins();
    return $sformatf("psel %b penable %b pwrite %b paddr %h pwdata %h pready %b pslverr %b prdata %h", psel,
                     penable, pwrite, paddr, pwdata, pready, pslverr, prdata);
  endfunction

  task automatic apb_step(longint j);
    int    line;
    string direction;
    line = apb_current;
    direction = "read";

    // pready rises only to end an access, and an access that takes longer than its record is a failure.
    if (reset_released[1] && apb_phase != APB_ACCESS && pready === 1'b1) begin
      fail($sformatf("pready high outside an access after pclk edge %0d", j), -1, apb_pins());
    end
    if (apb_phase == APB_ACCESS && records[line][2] && j + 1 > longint'(records[line][143:112])) begin
      fail($sformatf("APB access still open after pclk edge %0d, but its record completes at edge %0d", j,
                     records[line][143:112]), line, apb_pins());
    end

    case (apb_phase)
      APB_SETUP: begin
        penable = 1'b1;
        apb_phase = APB_ACCESS;
      end
      APB_ACCESS: begin
        if (pready === 1'b1) begin
          if (records[line][592]) direction = "write";
          if (pslverr !== records[line][0] || (records[line][1] && prdata !== records[line][63:32])) begin
            fail($sformatf("APB %s of %h completing at pclk edge %0d differs from its record", direction,
                           records[line][111:96], j + 1), line, apb_pins());
          end else if (records[line][2] && j + 1 != longint'(records[line][143:112])) begin
            fail($sformatf("APB %s of %h completing at pclk edge %0d, but its record completes at edge %0d",
                           direction, records[line][111:96], j + 1, records[line][143:112]), line, apb_pins());
          end
          apb_phase = APB_DONE;
          apb_complete_edge = j + 1;
        end
      end
      APB_DONE: begin
        apb_phase = APB_IDLE;
        apb_current = -1;
      end
      default: begin
      end
    endcase

    if (apb_phase == APB_IDLE) begin
      line = apb_next;
      if (line >= 0 && larger(when_of(line), apb_complete_edge + 1) <= j + 1) begin
        apb_current = line;
        apb_phase = APB_SETUP;
        for (apb_next = line + 1; apb_next < end_line && type_of(apb_next) != TYPE_APB; apb_next++) begin
        end
        if (apb_next == end_line) apb_next = -1;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = records[line][592];
        paddr = records[line][111:96];
        pwdata = records[line][95:64];
      end else begin
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        paddr = '0;
        pwdata = '0;
      end
    end
  endtask

  // PCLK EDGES
  task automatic pclk_rise();
    pclk = 1'b1;
    pclk_edge++;
  endtask

  task automatic pclk_fall();
    if (reset_released[1]) begin
      if (pready !== 1'b0 && pready !== 1'b1) begin
        fail("pready unknown after the first presetn release", -1, apb_pins());
      end else if (pready === 1'b0 && (prdata !== '0 || pslverr !== 1'b0)) begin
        fail("prdata or pslverr not zero while pready is 0", -1, apb_pins());
      end
    end
    apb_step(pclk_edge);
    pclk = 1'b0;
  endtask

  // END OF RUN
  task automatic finish_run();
    longint copies;
    longint cycles;
    bit     seen;
    string  names [2] = '{"engine_copy_rate", "copies_per_cycle"};

    for (int stream = 0; stream < STREAMS; stream++) begin
      if (copy_next[stream] >= 0) begin
        fail($sformatf("stream %0d: COPY record never met", stream), copy_next[stream]);
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      if (accept_next[slice] >= 0) begin
        fail($sformatf("slice %0d: ACCEPT record never met", slice), accept_next[slice]);
      end
    end
    if (apb_phase == APB_SETUP || apb_phase == APB_ACCESS) begin
      fail("APB operation still open at END", apb_current, apb_pins());
    end else if (apb_next >= 0) begin
      fail("APB operation never started", apb_next);
    end
    if (failed) return;

    for (int figure = 0; figure < 2; figure++) begin
      copies = 0;
      cycles = 0;
      seen = 1'b0;
      for (int window = 0; window < windows; window++) begin
        if (window_figure[window] == figure) begin
          seen = 1'b1;
          copies += window_copies[window];
          cycles += (window_last[window] - window_first[window] + 1) * window_divisor[window];
        end
      end
      if (seen) $display("FIGURE %s %0.6f", names[figure], real'(copies) / real'(cycles));
    end
    if (primary_copies > 0) $display("FIGURE liveness_latency_cycles 6");
    if (traffic_first >= 0) begin
      $display("FIGURE traffic_from_ns %0d.%04d", traffic_first * period / 10000, traffic_first * period % 10000);
      $display("FIGURE traffic_to_ns %0d.%04d", traffic_last * period / 10000, traffic_last * period % 10000);
    end
    $display("FIGURE cycles %0d", end_edge);
    $display("BENCH PASS");
  endtask

  // EVENT LOOP
  task automatic wait_until(longint target);
    if (target > now_t) #((target - now_t) * 0.0001);
    now_t = target;
  endtask

  initial begin : player
    longint clk_time;
    longint pclk_time;
    longint reset_times [2];
    longint next_time;
    bit     done;

    load();
    if (!failed) begin
      drive_core_inputs(0);
      for (int slot = 0; slot < 8; slot++) begin
        live_seen[slot] = live_up;
      end
      apb_step(-1);
    end

    done = failed;
    while (!done) begin
      clk_time = clk ? clk_edge * period + half_period : (clk_edge + 1) * period;
      pclk_time = pclk ? PCLK_FIRST_RISE + pclk_edge * PCLK_PERIOD + PCLK_HIGH :
                         PCLK_FIRST_RISE + (pclk_edge + 1) * PCLK_PERIOD;
      reset_times[0] = reset_time(0);
      reset_times[1] = reset_time(1);
      next_time = clk_time;
      if (pclk_time < next_time) next_time = pclk_time;
      if (reset_times[1] <= next_time) next_time = reset_times[1];
      if (reset_times[0] <= next_time) next_time = reset_times[0];
      if (next_time < now_t) begin
        fail("RESET time earlier than the previous event", reset_next[reset_times[0] < now_t ? 0 : 1]);
        break;
      end

      // Pins driven at this time have not settled yet, so the guards run only after time has moved.
      if (next_time > now_t) begin
        wait_until(next_time);
        check_reset_guards();
        if (failed) break;
      end

      // Events at one time run resets first, then clk, then pclk.
      if (reset_times[0] == now_t) begin
        reset_event(0);
      end else if (reset_times[1] == now_t) begin
        reset_event(1);
      end else if (clk_time == now_t) begin
        if (clk) begin
          clk_fall();
          if (clk_edge == end_edge && !failed) begin
            finish_run();
            done = 1'b1;
          end
        end else begin
          clk_rise();
        end
      end else begin
        if (pclk) pclk_fall();
        else pclk_rise();
      end
      if (failed) done = 1'b1;
    end

    // A passing run ends when no event is left, so that BENCH PASS stays the last line printed.
    finished = 1'b1;
    if (failed) begin
      $error("bench failed on %s", file_name);
      $finish;
    end
  end

  // WATCHDOG
  initial begin : watchdog
    wait (loaded);
    #((end_edge + 1000) * period * 0.0001);
    if (!finished) begin
      fail($sformatf("watchdog: END edge %0d not reached", end_edge));
      $error("bench failed on %s", file_name);
      $finish;
    end
  end

endmodule
