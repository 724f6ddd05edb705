// ============================================================================
// hoist_tae_tb.sv : self-checking testbench of the Hoist-TAE top level
// ============================================================================

module hoist_tae_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes, limits and register map
  // ==========================================================================

  localparam int STREAMS        = 8;
  localparam int MAX_CONFIG     = 64;
  localparam int MAX_SEEDS      = 128;
  localparam int MAX_OCCASIONS  = 64;
  localparam int MAX_PILOTS     = 4096;
  localparam int MAX_TIMS       = 128;
  localparam int MAX_ESTS       = 8192;
  localparam int MAX_PROFILE    = MAX_TIMS * 256;
  localparam int MAX_PRINTED    = 25;
  localparam int STALL_CYCLES   = 20000;
  localparam int RUN_CYCLES     = 400000;
  localparam int NEVER          = 32'h7fff_ffff;
  localparam int AXI_TIMEOUT    = 200;
  localparam int WINDOW_CYCLES  = 64;
  localparam int WINDOW_SKEW    = 2;
  localparam int BIST_READ_LEAD = 200;
  localparam int READY_CYCLES   = 28;
  localparam int BIST_CYCLES    = 2600;
  localparam int BIST_ACCESSES  = 10 * 256;
  localparam int STATUS_SKEW    = 8;
  localparam int PULSE_ESTS     = 8;
  localparam int PULSE_EDGES    = 2;
  localparam int PULSE_QUIET    = 200;
  localparam int SEARCH_PASSES  = 32;
  localparam int MIN_PASS       = 10;
  localparam int LOOP_SCHEDULE  = 27;
  localparam int RESET_CYCLES   = 40;
  localparam int TIM_STAGES     = 2;
  localparam int ABORT_FIRST    = -5;
  localparam int ABORT_LAST     = 3;
  localparam int AXI_DIVIDE     = 2;
  localparam int RESET_MIN      = 16;
  localparam int RELEASE_MAX    = 24;

  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_OCC_CFG     = 16'h0004;
  localparam logic [15:0] REG_CINIT0_S0   = 16'h0008;
  localparam logic [15:0] REG_CINIT0_S1   = 16'h000C;
  localparam logic [15:0] REG_CINIT1_S0   = 16'h0010;
  localparam logic [15:0] REG_CINIT1_S1   = 16'h0014;
  localparam logic [15:0] REG_STATUS      = 16'h0020;
  localparam logic [15:0] REG_IRQ_STATUS  = 16'h0024;
  localparam logic [15:0] REG_IRQ_ENABLE  = 16'h0028;
  localparam logic [15:0] REG_CAND_COUNT  = 16'h002C;
  localparam logic [15:0] REG_LAST_TIM    = 16'h0030;
  localparam logic [15:0] REG_BIST_CTRL   = 16'h0040;
  localparam logic [15:0] REG_BIST_STATUS = 16'h0044;
  localparam logic [15:0] REG_PROFILE     = 16'h4000;

  localparam logic [31:0] ID_VALUE        = 32'h54AE_0001;
  localparam logic [31:0] OCC_CFG_RESET   = 32'h000C_0160;

  localparam logic [1:0]  OKAY            = 2'd0;
  localparam logic [1:0]  SLVERR          = 2'd2;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic           core_clk = 1'b0;
  wire            core_rst_n;
  wire            axi_rst_n;
  wire            axi_clk_out;

  logic [7:0]     pil_valid = '0;
  logic [7:0]     pil_last  = '0;
  logic [767:0]   pil_data  = '0;
  wire  [7:0]     pil_ready;

  logic           seed_valid = 1'b0;
  logic           seed_last  = 1'b0;
  logic [31:0]    seed_data  = '0;
  wire            seed_ready;

  wire            tim_valid;
  wire  [31:0]    tim_data;
  wire            est_valid;
  wire            est_last;
  wire  [767:0]   est_data;

  wire            s_axi_awvalid;
  wire            s_axi_awready;
  logic [15:0]    s_axi_awaddr  = '0;
  wire            s_axi_wvalid;
  wire            s_axi_wready;
  logic [31:0]    s_axi_wdata   = '0;
  logic [3:0]     s_axi_wstrb   = '0;
  wire            s_axi_bvalid;
  logic           s_axi_bready  = 1'b0;
  wire  [1:0]     s_axi_bresp;
  wire            s_axi_arvalid;
  wire            s_axi_arready;
  logic [15:0]    s_axi_araddr  = '0;
  wire            s_axi_rvalid;
  logic           s_axi_rready  = 1'b0;
  wire  [31:0]    s_axi_rdata;
  wire  [1:0]     s_axi_rresp;
  wire            irq;

  logic           test_mode = 1'b0;
  logic           scan_en   = 1'b0;
  logic [39:0]    scan_in   = '0;
  wire  [39:0]    scan_out;

  hoist_tae dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .axi_clk_out   (axi_clk_out),
    .pil_valid     (pil_valid),
    .pil_last      (pil_last),
    .pil_data      (pil_data),
    .pil_ready     (pil_ready),
    .seed_valid    (seed_valid),
    .seed_last     (seed_last),
    .seed_data     (seed_data),
    .seed_ready    (seed_ready),
    .tim_valid     (tim_valid),
    .tim_data      (tim_data),
    .est_valid     (est_valid),
    .est_last      (est_last),
    .est_data      (est_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clock, resets and pin drivers
  // ==========================================================================

  real    period_ns  = 1.0;
  int     core_cycle = 0;
  int     axi_edge   = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Reset pins
  // A reset is asserted between clock edges through the _cut flag and
  // released on a core_clk edge through next_*_rst_n.
  logic core_rst_edge_n = 1'b1;
  logic core_rst_cut    = 1'b0;
  logic next_core_rst_n = 1'b1;
  logic axi_rst_edge_n  = 1'b1;
  logic axi_rst_cut     = 1'b0;
  logic next_axi_rst_n  = 1'b1;

  assign core_rst_n = core_rst_edge_n & ~core_rst_cut;
  assign axi_rst_n  = axi_rst_edge_n & ~axi_rst_cut;

  // AXI valids
  // The master drops its valids with axi_rst_n, or only at the next axi_clk
  // edge while master_sync_reset is set.
  logic master_awvalid    = 1'b0;
  logic master_wvalid     = 1'b0;
  logic master_arvalid    = 1'b0;
  bit   master_sync_reset = 1'b0;

  assign s_axi_awvalid = master_awvalid & (axi_rst_n | master_sync_reset);
  assign s_axi_wvalid  = master_wvalid & (axi_rst_n | master_sync_reset);
  assign s_axi_arvalid = master_arvalid & (axi_rst_n | master_sync_reset);

  // Next values of the input pins
  logic [7:0]     next_pil_valid  = '0;
  logic [7:0]     next_pil_last   = '0;
  logic [767:0]   next_pil_data   = '0;
  logic           next_seed_valid = 1'b0;
  logic           next_seed_last  = 1'b0;
  logic [31:0]    next_seed_data  = '0;
  logic           next_awvalid    = 1'b0;
  logic [15:0]    next_awaddr     = '0;
  logic           next_wvalid     = 1'b0;
  logic [31:0]    next_wdata      = '0;
  logic [3:0]     next_wstrb      = '0;
  logic           next_bready     = 1'b0;
  logic           next_arvalid    = 1'b0;
  logic [15:0]    next_araddr     = '0;
  logic           next_rready     = 1'b0;

  // Input pins change only in these two blocks, and the AXI valids also
  // through the reset gate above. Verilator lets a flop of the design see a
  // nonblocking assignment that a suspended process makes on the same edge,
  // so the processes set next_* and these blocks copy them.
  always @(posedge core_clk) begin
    core_cycle      <= core_cycle + 1;
    core_rst_edge_n <= next_core_rst_n;
    axi_rst_edge_n  <= next_axi_rst_n;
    pil_valid       <= next_pil_valid;
    pil_last        <= next_pil_last;
    pil_data        <= next_pil_data;
    seed_valid      <= next_seed_valid;
    seed_last       <= next_seed_last;
    seed_data       <= next_seed_data;
  end

  always @(posedge axi_clk_out) begin
    axi_edge       <= axi_edge + 1;
    master_awvalid <= next_awvalid;
    s_axi_awaddr   <= next_awaddr;
    master_wvalid  <= next_wvalid;
    s_axi_wdata    <= next_wdata;
    s_axi_wstrb    <= next_wstrb;
    s_axi_bready   <= next_bready;
    master_arvalid <= next_arvalid;
    s_axi_araddr   <= next_araddr;
    s_axi_rready   <= next_rready;
  end

  // axi_clk_out's waveform (interface specification, section 1.1): it rises on
  // every second core_clk edge and falls half a core_clk period after it
  // rises. Only a time with both resets asserted, which stops it, restarts
  // the count.
  int      axi_rise_cycle = -1;
  realtime axi_rise_time  = 0.0;
  bit      axi_rise_seen  = 1'b0;
  always @(negedge core_rst_n or negedge axi_rst_n)
    if (!core_rst_n && !axi_rst_n)
      axi_rise_cycle = -1;
  always @(posedge axi_clk_out)
    if (axi_clk_out === 1'b1 && $realtime > 0) begin
      if (axi_rise_cycle >= 0 && core_cycle - axi_rise_cycle != 2)
        fail($sformatf("axi_clk_out rose %0d core_clk cycles after its last rise, not 2",
                       core_cycle - axi_rise_cycle));
      axi_rise_cycle = core_cycle;
      axi_rise_time  = $realtime;
      axi_rise_seen  = 1'b1;
    end
  always @(negedge axi_clk_out)
    if (axi_clk_out === 1'b0 && axi_rise_seen &&
        ($realtime - axi_rise_time > 0.51 * period_ns || $realtime - axi_rise_time < 0.49 * period_ns))
      fail($sformatf("axi_clk_out was high for %0.3f ns, not half a core_clk period",
                     $realtime - axi_rise_time));

  // Reset pin edges, first ready and first handshakes
  wire     core_any_ready     = |pil_ready | seed_ready;
  realtime core_rst_fall_time = 0.0;
  realtime core_rst_rise_time = 0.0;
  realtime axi_rst_fall_time  = 0.0;
  realtime axi_rst_rise_time  = 0.0;
  realtime first_ready_time   = 0.0;
  realtime first_seed_time    = 0.0;
  realtime first_pilot_time [STREAMS];
  realtime first_read_time    = 0.0;

  always @(negedge core_rst_n) core_rst_fall_time = $realtime;
  always @(posedge core_rst_n) core_rst_rise_time = $realtime;
  always @(negedge axi_rst_n)  axi_rst_fall_time  = $realtime;
  always @(posedge axi_rst_n)  axi_rst_rise_time  = $realtime;

  always @(posedge core_any_ready)
    if (first_ready_time <= core_rst_fall_time)
      first_ready_time = $realtime;

  always @(posedge core_clk) begin
    if (seed_valid && seed_ready && first_seed_time <= core_rst_rise_time)
      first_seed_time = $realtime;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (pil_valid[stream] && pil_ready[stream] && first_pilot_time[stream] <= core_rst_rise_time)
        first_pilot_time[stream] = $realtime;
    end
  end

  always @(posedge axi_clk_out)
    if (s_axi_arvalid && s_axi_arready && first_read_time <= axi_rst_rise_time)
      first_read_time = $realtime;

  // Rising edges of a clock of period divide x period_ns after from_time, up
  // to and including the edge at to_time, or NEVER if to_time is not later.
  // An edge at from_time is not counted, because a pin released on an edge
  // (through next_*_rst_n) is first seen by the design at the next one.
  function automatic int edges_between(realtime from_time, realtime to_time, int divide);
    if (to_time <= from_time)
      return NEVER;
    return int'($ceil((to_time - from_time) / (divide * period_ns) - 0.01));
  endfunction

  // ==========================================================================
  // Verdict
  // ==========================================================================

  string  test_name     = "";
  int     fail_count    = 0;
  bit     finished      = 1'b0;
  int     last_progress = 0;

  function automatic void fail(string text);
    fail_count++;
    if (fail_count <= MAX_PRINTED)
      $display("BENCH FAIL at %0.1f ns, cycle %0d: %s", $realtime, core_cycle, text);
    else if (fail_count == MAX_PRINTED + 1)
      $display("BENCH FAIL further failures are counted but not printed");
  endfunction

  function automatic void note(string text);
    $display("INFO %s", text);
  endfunction

  function automatic void mark_progress();
    last_progress = core_cycle;
  endfunction

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (fail_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL test %s: %0d failures", test_name, fail_count);
      $finish;
    end
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  string          case_name = "";
  int             n_config  = 0;
  int             n_seeds   = 0;
  int             n_pilots [STREAMS];
  int             n_tims    = 0;
  int             n_ests    = 0;
  int             n_profile = 0;
  int             n_re      = 1;
  int             n_occasions = 0;
  logic [31:0]    case_occ_cfg = OCC_CFG_RESET;

  logic [31:0]    case_counts [13];
  logic [47:0]    case_config [MAX_CONFIG];
  logic [35:0]    case_seeds [MAX_SEEDS];
  logic [99:0]    pilot_file [MAX_PILOTS];
  logic [99:0]    case_pilots [STREAMS][MAX_PILOTS];
  logic [31:0]    case_tims [MAX_TIMS];
  logic [767:0]   case_ests [MAX_ESTS];
  logic [31:0]    case_profile [MAX_PROFILE];

  int             seed_occasion_end [MAX_OCCASIONS];
  int             pilot_occasion_end [STREAMS][MAX_OCCASIONS];
  int             candidate_seed [MAX_TIMS];
  int             candidate_occasion [MAX_TIMS];

  // Non-empty lines of a text file, or -1 when it cannot be opened
  function automatic int count_lines(string path);
    int file;
    int character;
    int lines;
    bit filled;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    lines = 0;
    filled = 1'b0;
    character = $fgetc(file);
    while (character != -1) begin
      if (character == 10) begin
        if (filled)
          lines++;
        filled = 1'b0;
      end
      else if (character != 13 && character != 32 && character != 9) begin
        filled = 1'b1;
      end
      character = $fgetc(file);
    end
    if (filled)
      lines++;
    $fclose(file);
    return lines;
  endfunction

  function automatic bit file_holds(string path, int expected, int limit);
    int lines;
    lines = count_lines(path);
    if (lines < 0) begin
      fail($sformatf("case file %s cannot be opened", path));
      return 1'b0;
    end
    if (expected > limit) begin
      fail($sformatf("case file %s: %0d entries exceed the testbench limit of %0d", path, expected, limit));
      return 1'b0;
    end
    if (lines != expected) begin
      fail($sformatf("case file %s has %0d lines, counts.hex gives %0d", path, lines, expected));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output bit loaded);
    string folder;
    string path;
    int    errors_before;
    folder = {"tests/cases/", name, "/"};
    errors_before = fail_count;
    loaded = 1'b0;
    case_name = name;

    // Counts
    path = {folder, "counts.hex"};
    if (!file_holds(path, 13, 13))
      return;
    $readmemh(path, case_counts);
    n_config  = case_counts[0];
    n_seeds   = case_counts[1];
    for (int stream = 0; stream < STREAMS; stream++)
      n_pilots[stream] = case_counts[2 + stream];
    n_tims    = case_counts[10];
    n_ests    = case_counts[11];
    n_profile = case_counts[12];

    // Contents
    path = {folder, "config.hex"};
    if (file_holds(path, n_config, MAX_CONFIG) && n_config > 0)
      $readmemh(path, case_config, 0, n_config - 1);
    path = {folder, "seeds.hex"};
    if (file_holds(path, n_seeds, MAX_SEEDS) && n_seeds > 0)
      $readmemh(path, case_seeds, 0, n_seeds - 1);
    for (int stream = 0; stream < STREAMS; stream++) begin
      path = $sformatf("%spil%0d.hex", folder, stream);
      if (file_holds(path, n_pilots[stream], MAX_PILOTS) && n_pilots[stream] > 0) begin
        $readmemh(path, pilot_file, 0, n_pilots[stream] - 1);
        for (int beat = 0; beat < n_pilots[stream]; beat++)
          case_pilots[stream][beat] = pilot_file[beat];
      end
    end
    path = {folder, "tim.hex"};
    if (file_holds(path, n_tims, MAX_TIMS) && n_tims > 0)
      $readmemh(path, case_tims, 0, n_tims - 1);
    path = {folder, "est.hex"};
    if (file_holds(path, n_ests, MAX_ESTS) && n_ests > 0)
      $readmemh(path, case_ests, 0, n_ests - 1);
    path = {folder, "profile.hex"};
    if (file_holds(path, n_profile, MAX_PROFILE) && n_profile > 0)
      $readmemh(path, case_profile, 0, n_profile - 1);
    if (fail_count != errors_before)
      return;

    check_case();
    loaded = (fail_count == errors_before);
    if (loaded)
      note($sformatf("case %s: %0d seeds in %0d occasions, n_re %0d, %0d candidates, %0d est beats",
                     name, n_seeds, n_occasions, n_re, n_tims, n_ests));
  endtask

  // Consistency of a loaded case, and the facts the tests need from it
  function automatic void check_case();
    int     candidate;
    int     occasion;
    int     start;
    int     n_sym;
    logic [35:0] seed;
    logic [99:0] beat;

    // Pass length from the last OCC_CFG write
    case_occ_cfg = OCC_CFG_RESET;
    for (int entry = 0; entry < n_config; entry++) begin
      if ((case_config[entry][47:32] & 16'hFFFC) == REG_OCC_CFG)
        case_occ_cfg = case_config[entry][31:0];
    end
    n_sym = (case_occ_cfg[7:0] == 0) ? 1 : int'(case_occ_cfg[7:0]);
    n_re = n_sym * (int'(case_occ_cfg[8]) + 1);

    // Seeds
    candidate = 0;
    n_occasions = 0;
    for (int index = 0; index < n_seeds; index++) begin
      seed = case_seeds[index];
      if (seed[35:33] != 0)
        fail($sformatf("case %s: seed %0d has bits above seed_last set", case_name, index));
      if (!seed[21]) begin
        if (candidate < MAX_TIMS) begin
          candidate_seed[candidate] = index;
          candidate_occasion[candidate] = n_occasions;
        end
        candidate++;
      end
      if (seed[32]) begin
        if (n_occasions < MAX_OCCASIONS)
          seed_occasion_end[n_occasions] = index + 1;
        n_occasions++;
      end
    end
    if (n_seeds == 0 || !case_seeds[n_seeds - 1][32])
      fail($sformatf("case %s: the seed list does not end with seed_last", case_name));
    if (n_occasions > MAX_OCCASIONS)
      fail($sformatf("case %s: %0d occasions exceed the testbench limit", case_name, n_occasions));
    if (candidate != n_tims)
      fail($sformatf("case %s: %0d non-empty seeds but %0d timing results", case_name, candidate, n_tims));

    // Pilot streams
    for (int stream = 0; stream < STREAMS; stream++) begin
      occasion = 0;
      start = 0;
      for (int index = 0; index < n_pilots[stream]; index++) begin
        beat = case_pilots[stream][index];
        if (beat[99:97] != 0)
          fail($sformatf("case %s: stream %0d beat %0d has bits above pil_last set", case_name, stream, index));
        if (beat[96]) begin
          if (index + 1 - start != n_re)
            fail($sformatf("case %s: stream %0d occasion %0d has %0d beats, n_re is %0d",
                           case_name, stream, occasion, index + 1 - start, n_re));
          if (occasion < MAX_OCCASIONS)
            pilot_occasion_end[stream][occasion] = index + 1;
          occasion++;
          start = index + 1;
        end
      end
      if (occasion != n_occasions || start != n_pilots[stream])
        fail($sformatf("case %s: stream %0d holds %0d complete occasions and %0d spare beats, the seeds give %0d occasions",
                       case_name, stream, occasion, n_pilots[stream] - start, n_occasions));
    end

    // Results
    if (n_ests != n_tims * n_re)
      fail($sformatf("case %s: %0d est beats for %0d candidates of %0d REs", case_name, n_ests, n_tims, n_re));
    if (n_profile != n_tims * 256)
      fail($sformatf("case %s: %0d profile words for %0d candidates", case_name, n_profile, n_tims));
    for (int index = 0; index < n_tims && index < MAX_TIMS; index++) begin
      if (int'(case_tims[index][3:0]) != candidate_seed[index] % 16)
        fail($sformatf("case %s: tim %0d has slot %0d, its seed %0d gives slot %0d",
                       case_name, index, case_tims[index][3:0], candidate_seed[index], candidate_seed[index] % 16));
      if (case_tims[index][31] != case_seeds[candidate_seed[index]][32])
        fail($sformatf("case %s: tim %0d last flag differs from seed_last of seed %0d",
                       case_name, index, candidate_seed[index]));
    end
  endfunction

  function automatic int first_candidate_of(int occasion);
    for (int index = 0; index < n_tims; index++) begin
      if (candidate_occasion[index] >= occasion)
        return index;
    end
    return n_tims;
  endfunction

  // ==========================================================================
  // Pilot and seed drivers
  // ==========================================================================

  // Changing traffic_epoch restarts every driver and the result monitor at
  // the start of the loaded case. Nothing is presented before traffic_start.
  int     traffic_epoch  = 0;
  int     traffic_start  = NEVER;
  int     pilot_limit [STREAMS];
  int     seed_limit     = 0;
  bit     random_gaps    = 1'b0;
  int     pilots_taken [STREAMS];
  int     pilot_last_cycle [STREAMS];
  int     seeds_taken    = 0;
  int     seed_cycle [MAX_SEEDS];

  function automatic int random_gap();
    if ($urandom_range(3, 0) != 0)
      return 0;
    return int'($urandom_range(6, 1));
  endfunction

  task automatic drive_stream(input int stream);
    int          epoch;
    int          index;
    int          gap;
    bit          presenting;
    logic [99:0] beat;
    epoch = -1;
    index = 0;
    gap = 0;
    presenting = 1'b0;
    forever begin
      @(posedge core_clk);
      if (epoch != traffic_epoch) begin
        epoch = traffic_epoch;
        index = 0;
        presenting = 1'b0;
        pilots_taken[stream] = 0;
        gap = random_gaps ? random_gap() : 0;
      end
      else if (presenting && pil_ready[stream]) begin
        index++;
        pilots_taken[stream] = index;
        pilot_last_cycle[stream] = core_cycle;
        presenting = 1'b0;
        mark_progress();
        gap = random_gaps ? random_gap() : 0;
      end
      if (!presenting) begin
        if (gap > 0) begin
          gap--;
        end
        else if (core_cycle >= traffic_start && index < pilot_limit[stream] && index < n_pilots[stream]) begin
          beat = case_pilots[stream][index];
          next_pil_data[96*stream +: 96] = beat[95:0];
          next_pil_last[stream] = beat[96];
          presenting = 1'b1;
        end
      end
      next_pil_valid[stream] = presenting;
    end
  endtask

  task automatic drive_seeds();
    int          epoch;
    int          index;
    int          gap;
    bit          presenting;
    logic [35:0] seed;
    epoch = -1;
    index = 0;
    gap = 0;
    presenting = 1'b0;
    forever begin
      @(posedge core_clk);
      if (epoch != traffic_epoch) begin
        epoch = traffic_epoch;
        index = 0;
        presenting = 1'b0;
        seeds_taken = 0;
        gap = random_gaps ? random_gap() : 0;
      end
      else if (presenting && seed_ready) begin
        if (index < MAX_SEEDS)
          seed_cycle[index] = core_cycle;
        index++;
        seeds_taken = index;
        presenting = 1'b0;
        mark_progress();
        gap = random_gaps ? random_gap() : 0;
      end
      if (!presenting) begin
        if (gap > 0) begin
          gap--;
        end
        else if (core_cycle >= traffic_start && index < seed_limit && index < n_seeds) begin
          seed = case_seeds[index];
          next_seed_data = seed[31:0];
          next_seed_last = seed[32];
          presenting = 1'b1;
        end
      end
      next_seed_valid = presenting;
    end
  endtask

  function automatic bit pilots_all_taken();
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (pilots_taken[stream] < n_pilots[stream])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Result monitor
  // ==========================================================================

  int     tims_seen = 0;
  int     ests_seen = 0;
  int     tim_cycle [MAX_TIMS];
  bit     tim_last [MAX_TIMS];
  int     est_last_cycle [MAX_TIMS];

  function automatic string tim_fields(logic [31:0] value);
    return $sformatf("%08h (slot %0d, delay %0d, exponent %0d, edge %0d, last %0d)",
                     value, value[3:0], $signed(value[23:4]), value[29:24], value[30], value[31]);
  endfunction

  function automatic string est_difference(logic [767:0] expected, logic [767:0] actual);
    int first;
    int count;
    first = -1;
    count = 0;
    for (int antenna = 0; antenna < 32; antenna++) begin
      if (expected[24*antenna +: 24] !== actual[24*antenna +: 24]) begin
        count++;
        if (first < 0)
          first = antenna;
      end
    end
    if (first < 0)
      return "no difference";
    return $sformatf("antenna %0d I/Q expected %0d/%0d, got %0d/%0d (%0d of 32 antennas differ)",
                     first, $signed(expected[24*first +: 12]), $signed(expected[24*first+12 +: 12]),
                     $signed(actual[24*first +: 12]), $signed(actual[24*first+12 +: 12]), count);
  endfunction

  task automatic watch_results();
    int epoch;
    int candidate;
    int element;
    int gap_reported;
    epoch = -1;
    gap_reported = -1;
    forever begin
      @(posedge core_clk);
      if (epoch != traffic_epoch) begin
        epoch = traffic_epoch;
        tims_seen = 0;
        ests_seen = 0;
        gap_reported = -1;
      end

      // Timing result
      if (tim_valid) begin
        mark_progress();
        if (tims_seen >= n_tims) begin
          fail($sformatf("tim_valid beyond the %0d results of case %s: tim_data %s",
                         n_tims, case_name, tim_fields(tim_data)));
        end
        else begin
          if (tim_data !== case_tims[tims_seen])
            fail($sformatf("tim %0d: expected %s, got %s",
                           tims_seen, tim_fields(case_tims[tims_seen]), tim_fields(tim_data)));
          if (ests_seen != tims_seen * n_re)
            fail($sformatf("tim %0d given after %0d est beats, expected after %0d (the previous est_last)",
                           tims_seen, ests_seen, tims_seen * n_re));
          tim_cycle[tims_seen] = core_cycle;
          tim_last[tims_seen] = tim_data[31];
        end
        tims_seen++;
      end

      // Estimate beat
      if (est_valid) begin
        mark_progress();
        candidate = ests_seen / n_re;
        element = ests_seen % n_re;
        if (ests_seen >= n_ests) begin
          fail($sformatf("est beat beyond the %0d beats of case %s", n_ests, case_name));
        end
        else begin
          if (candidate >= tims_seen)
            fail($sformatf("est beat of candidate %0d, RE %0d, before its tim_valid", candidate, element));
          if (est_last !== (element == n_re - 1))
            fail($sformatf("candidate %0d RE %0d: est_last is %0d, expected %0d",
                           candidate, element, est_last, element == n_re - 1));
          if (est_data !== case_ests[ests_seen])
            fail($sformatf("candidate %0d RE %0d: %s", candidate, element,
                           est_difference(case_ests[ests_seen], est_data)));
          if (element == n_re - 1 && candidate < MAX_TIMS)
            est_last_cycle[candidate] = core_cycle;
        end
        ests_seen++;
      end
      else if (ests_seen % n_re != 0 && gap_reported != ests_seen / n_re) begin
        fail($sformatf("est beats of candidate %0d stop after RE %0d of %0d",
                       ests_seen / n_re, ests_seen % n_re - 1, n_re));
        gap_reported = ests_seen / n_re;
      end
    end
  endtask

  // Timing beats at the pins, counted across every epoch
  int          pin_tims      = 0;
  logic [31:0] pin_tim_data  = '0;

  task automatic watch_tim_pins();
    forever begin
      @(posedge core_clk);
      if (tim_valid) begin
        pin_tims++;
        pin_tim_data = tim_data;
      end
    end
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  bit     axi_busy       = 1'b0;
  int     axi_idle_from  = 0;
  int     reads_accepted = 0;
  int     axi_ready_delay = 0;
  bit     axi_random_delay = 1'b0;

  // One write, one read, or both presented in the same cycle. Unless the
  // delay is 0, bready and rready rise only after the response has been shown
  // for axi_ready_delay cycles (a random 0 to 3 with axi_random_delay).
  task automatic axi_transfer(input bit do_write, input logic [15:0] write_address, input logic [31:0] write_data,
                              input logic [3:0] strobes, input bit do_read, input logic [15:0] read_address,
                              output logic [1:0] write_response, output logic [31:0] read_data,
                              output logic [1:0] read_response, output int latency);
    bit          address_open;
    bit          data_open;
    bit          response_open;
    bit          read_open;
    bit          read_data_open;
    bit          response_shown;
    bit          read_data_shown;
    logic [1:0]  shown_bresp;
    logic [33:0] shown_read;
    int          edges;
    int          ready_delay;
    int          bready_edge;
    int          rready_edge;
    real         accept_time;
    write_response = 2'bxx;
    read_data = '0;
    read_response = 2'bxx;
    latency = -1;
    accept_time = 0.0;
    response_shown = 1'b0;
    read_data_shown = 1'b0;
    shown_bresp = '0;
    shown_read = '0;
    ready_delay = axi_random_delay ? int'($urandom_range(3, 0)) : axi_ready_delay;
    bready_edge = NEVER;
    rready_edge = NEVER;

    @(posedge axi_clk_out);
    axi_busy = 1'b1;
    if (do_write) begin
      next_awvalid = 1'b1;
      next_awaddr = write_address;
      next_wvalid = 1'b1;
      next_wdata = write_data;
      next_wstrb = strobes;
      next_bready = (ready_delay == 0);
    end
    if (do_read) begin
      next_arvalid = 1'b1;
      next_araddr = read_address;
      next_rready = (ready_delay == 0);
    end
    address_open = do_write;
    data_open = do_write;
    response_open = do_write;
    read_open = do_read;
    read_data_open = do_read;
    edges = 0;

    while (address_open || data_open || response_open || read_open || read_data_open) begin
      @(posedge axi_clk_out);
      edges++;

      // Write response, held until bready
      if (response_open && s_axi_bvalid && (address_open || data_open))
        fail($sformatf("AXI write to %04h: bvalid before the address and data were taken", write_address));
      if (response_open && response_shown && (!s_axi_bvalid || s_axi_bresp !== shown_bresp)) begin
        fail($sformatf("AXI write to %04h: bvalid or bresp changed before bready", write_address));
        response_shown = 1'b0;
      end
      if (response_open && s_axi_bvalid) begin
        if (!response_shown)
          bready_edge = edges + ready_delay - 1;
        response_shown = 1'b1;
        shown_bresp = s_axi_bresp;
        if (s_axi_bready) begin
          write_response = s_axi_bresp;
          response_open = 1'b0;
          next_bready = 1'b0;
        end
      end
      if (address_open && s_axi_awready) begin
        address_open = 1'b0;
        next_awvalid = 1'b0;
      end
      if (data_open && s_axi_wready) begin
        data_open = 1'b0;
        next_wvalid = 1'b0;
      end

      // Read data, held until rready
      if (read_data_open && s_axi_rvalid && read_open)
        fail($sformatf("AXI read of %04h: rvalid before the address was taken", read_address));
      if (read_data_open && read_data_shown && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== shown_read)) begin
        fail($sformatf("AXI read of %04h: rvalid, rresp or rdata changed before rready", read_address));
        read_data_shown = 1'b0;
      end
      if (read_data_open && s_axi_rvalid) begin
        if (!read_data_shown) begin
          latency = int'(($realtime - accept_time) / period_ns + 0.5);
          rready_edge = edges + ready_delay - 1;
        end
        read_data_shown = 1'b1;
        shown_read = {s_axi_rresp, s_axi_rdata};
        if (s_axi_rready) begin
          read_data = s_axi_rdata;
          read_response = s_axi_rresp;
          read_data_open = 1'b0;
          next_rready = 1'b0;
        end
      end
      if (read_open && s_axi_arready) begin
        read_open = 1'b0;
        next_arvalid = 1'b0;
        accept_time = $realtime;
        reads_accepted++;
      end

      if (response_open && edges >= bready_edge)
        next_bready = 1'b1;
      if (read_data_open && edges >= rready_edge)
        next_rready = 1'b1;
      if (edges > AXI_TIMEOUT) begin
        fail($sformatf("AXI %s%s%s timed out after %0d axi_clk cycles (aw %0d, w %0d, b %0d, ar %0d, r %0d open)",
                       do_write ? $sformatf("write to %04h", write_address) : "",
                       do_write && do_read ? " and " : "",
                       do_read ? $sformatf("read of %04h", read_address) : "",
                       AXI_TIMEOUT, address_open, data_open, response_open, read_open, read_data_open));
        next_awvalid = 1'b0;
        next_wvalid = 1'b0;
        next_bready = 1'b0;
        next_arvalid = 1'b0;
        next_rready = 1'b0;
        break;
      end
    end
    axi_busy = 1'b0;
    axi_idle_from = axi_edge + 1;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response);
    logic [31:0] unused_data;
    logic [1:0]  unused_response;
    int          unused_latency;
    axi_transfer(1'b1, address, data, strobes, 1'b0, 16'h0, response, unused_data, unused_response, unused_latency);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output int latency);
    logic [1:0]  unused_response;
    axi_transfer(1'b0, 16'h0, 32'h0, 4'h0, 1'b1, address, unused_response, data, response, latency);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobes, response);
    if (response !== OKAY)
      fail($sformatf("write of %08h to %04h (wstrb %b): bresp %0d, expected OKAY", data, address, strobes, response));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    int         latency;
    axi_read(address, data, response, latency);
    if (response !== OKAY)
      fail($sformatf("read of %04h: rresp %0d, expected OKAY", address, response));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read %08h from %04h, expected %08h", what, data, address, expected));
  endtask

  function automatic logic [15:0] window_address(int partition, int slot, int point);
    return REG_PROFILE + 16'(partition * 'h800 + slot * 'h80 + point * 4);
  endfunction

  // Responses with nothing outstanding
  task automatic watch_axi();
    forever begin
      @(posedge axi_clk_out);
      if (!axi_busy && axi_edge >= axi_idle_from) begin
        if (s_axi_bvalid)
          fail("bvalid with no write outstanding");
        if (s_axi_rvalid)
          fail("rvalid with no read outstanding");
      end
    end
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  function automatic void check_core_outputs_low(string when);
    if (pil_ready !== 8'h00 || seed_ready !== 1'b0 || est_valid !== 1'b0 || tim_valid !== 1'b0)
      fail($sformatf("%s: pil_ready %02h, seed_ready %0d, est_valid %0d, tim_valid %0d, all expected 0",
                     when, pil_ready, seed_ready, est_valid, tim_valid));
  endfunction

  function automatic void check_axi_outputs_low(string when);
    if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b00000)
      fail($sformatf("%s: awready %0d, wready %0d, bvalid %0d, arready %0d, rvalid %0d, all expected 0", when,
                     s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
  endfunction

  task automatic power_on_reset();
    int axi_edges;
    repeat (2) @(posedge core_clk);
    #(0.25 * period_ns);
    core_rst_cut = 1'b1;
    axi_rst_cut = 1'b1;
    next_core_rst_n = 1'b0;
    next_axi_rst_n = 1'b0;
    #(0.1 * period_ns);
    check_core_outputs_low("power-on reset");
    check_axi_outputs_low("power-on reset");
    axi_edges = axi_edge;
    repeat (16) begin
      @(posedge core_clk);
      check_core_outputs_low("power-on reset");
      check_axi_outputs_low("power-on reset");
    end

    // Both resets asserted stop axi_clk_out low
    #(0.25 * period_ns);
    if (axi_edge != axi_edges || axi_clk_out !== 1'b0)
      fail($sformatf("axi_clk_out rose %0d times and stands at %b with both resets asserted",
                     axi_edge - axi_edges, axi_clk_out));
    core_rst_cut = 1'b0;
    axi_rst_cut = 1'b0;
    next_core_rst_n = 1'b1;
    next_axi_rst_n = 1'b1;
    mark_progress();
  endtask

  task automatic apply_config();
    for (int entry = 0; entry < n_config; entry++)
      reg_write(case_config[entry][47:32], case_config[entry][31:0]);
  endtask

  // Load a case and write its registers; a case that cannot be read ends the run
  task automatic begin_case(input string name);
    bit loaded;
    load_case(name, loaded);
    if (!loaded) begin
      fail($sformatf("case %s could not be used", name));
      finish_run();
    end
    apply_config();
  endtask

  task automatic open_traffic(input bit gaps);
    random_gaps = gaps;
    for (int stream = 0; stream < STREAMS; stream++)
      pilot_limit[stream] = n_pilots[stream];
    seed_limit = n_seeds;
    traffic_start = core_cycle;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_tims(input int count);
    while (tims_seen < count)
      @(posedge core_clk);
  endtask

  function automatic bit results_complete();
    return tims_seen >= n_tims && ests_seen >= n_ests && seeds_taken >= n_seeds && pilots_all_taken();
  endfunction

  // All results, then one search time of silence to catch extra beats
  task automatic wait_results();
    while (!results_complete())
      @(posedge core_clk);
    wait_cycles(32 * (n_re > 10 ? n_re : 10) + 200);
    if (tims_seen != n_tims || ests_seen != n_ests)
      fail($sformatf("case %s: %0d tim and %0d est beats, expected %0d and %0d",
                     case_name, tims_seen, ests_seen, n_tims, n_ests));
    note($sformatf("case %s: %0d timing results and %0d estimate beats checked", case_name, tims_seen, ests_seen));
  endtask

  task automatic run_case(input string name, input bit gaps);
    begin_case(name);
    open_traffic(gaps);
    wait_results();
  endtask

  // Core reset of at least RESET_CYCLES, with a case loaded during it unless
  // the name is empty. The pin is released a quarter period into a cycle of
  // the given parity, so the core and axi_clk repeat one schedule from every
  // release of that parity.
  task automatic restart_core(input string name, input int parity, output int release_cycle);
    int start;
    @(posedge core_clk);
    #(0.25 * period_ns);
    if (!core_rst_cut) begin
      core_rst_cut = 1'b1;
      traffic_start = NEVER;
      traffic_epoch++;
      #(0.1 * period_ns);
      check_core_outputs_low("just after core_rst_n fell");
      fork
        watch_core_reset();
      join_none
    end
    start = core_cycle;
    if (name.len() > 0)
      begin_case(name);
    do begin
      @(posedge core_clk);
      #(0.25 * period_ns);
    end while (core_cycle - start < RESET_CYCLES || core_cycle % 2 != parity);
    core_rst_cut = 1'b0;
    release_cycle = core_cycle;
  endtask

  // BIST_STATUS until bit 0 rises; the request may take a few cycles to reach the core
  task automatic wait_bist_start(output logic [31:0] status);
    for (int poll = 0; poll < 16; poll++) begin
      reg_read(REG_BIST_STATUS, status);
      if (status[0])
        return;
    end
    fail($sformatf("BIST_STATUS %08h: BIST not running after the request on an idle block", status));
  endtask

  // BIST_STATUS until bit 0 falls; last_running is the cycle of the last read that still saw it set
  task automatic wait_bist_end(output logic [31:0] status, output int last_running);
    int start;
    start = core_cycle;
    last_running = core_cycle;
    forever begin
      reg_read(REG_BIST_STATUS, status);
      if (!status[0])
        break;
      last_running = core_cycle;
      if (core_cycle - start > 4 * BIST_CYCLES) begin
        fail($sformatf("BIST still running after %0d cycles", core_cycle - start));
        break;
      end
      wait_cycles(8);
    end
  endtask

  task automatic check_irq(input logic expected, input string what);
    repeat (3) @(posedge axi_clk_out);
    if (irq !== expected)
      fail($sformatf("%s: irq is %0d, expected %0d", what, irq, expected));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Refinement loop from the timing results
  // This measures the cycles from the last profile point leaving the
  // partitions to the derotation step at their pins, as the spacing of the
  // tim_valid pulses of two candidates of one occasion less the schedule
  // outside the loop. A late seed or grid can only widen the spacing.
  function automatic void print_refine_cycles();
    int n_pass;
    int loop_cycles;
    int shortest;
    int longest;
    int measured;
    n_pass = (n_re > MIN_PASS) ? n_re : MIN_PASS;
    shortest = NEVER;
    longest = 0;
    measured = 0;
    if (tims_seen < n_tims) begin
      fail($sformatf("refinement loop not measured: %0d of %0d timing results", tims_seen, n_tims));
      return;
    end
    for (int candidate = 1; candidate < n_tims && candidate < MAX_TIMS; candidate++) begin
      if (!tim_last[candidate - 1]) begin
        loop_cycles = tim_cycle[candidate] - tim_cycle[candidate - 1] -
                      (SEARCH_PASSES * n_pass + n_re + LOOP_SCHEDULE);
        if (loop_cycles < 1)
          fail($sformatf("tim %0d only %0d cycles after tim %0d, shorter than the schedule of %0d",
                         candidate, tim_cycle[candidate] - tim_cycle[candidate - 1], candidate - 1,
                         SEARCH_PASSES * n_pass + n_re + LOOP_SCHEDULE));
        if (loop_cycles < shortest)
          shortest = loop_cycles;
        if (loop_cycles > longest)
          longest = loop_cycles;
        measured++;
      end
    end
    if (measured == 0) begin
      fail($sformatf("case %s has no two candidates of one occasion to measure the refinement loop", case_name));
      return;
    end
    note($sformatf("refinement loop %0d to %0d cycles over %0d candidates", shortest, longest, measured));
    $display("FIGURE refine_cycles %0d", longest);
  endfunction

  // Power virus and throughput
  task automatic test_virus();
    int    first;
    int    last;
    int    ingested;
    begin_case("virus");
    open_traffic(1'b0);
    wait_results();

    // Next occasion taken in during the search
    last = first_candidate_of(1) - 1;
    ingested = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (pilot_last_cycle[stream] > ingested)
        ingested = pilot_last_cycle[stream];
    end
    if (last < 1) begin
      fail("case virus has fewer than two candidates in occasion 0");
    end
    else begin
      if (ingested >= tim_cycle[last])
        fail($sformatf("the pilots of occasion 1 were complete at cycle %0d, after the last tim of occasion 0 at %0d",
                       ingested, tim_cycle[last]));

      // In steady state the spacing of tim_valid pulses equals the spacing of search starts.
      $display("FIGURE candidate_cycles %0.1f", real'(tim_cycle[last] - tim_cycle[0]) / real'(last));
    end
    print_refine_cycles();
  endtask

  // Seeds ahead of their pilots for occasions 0 and 1, behind them for occasion 2
  task automatic test_occasions();
    begin_case("occasions");
    if (n_occasions != 3)
      fail($sformatf("case occasions has %0d occasions, the test needs 3", n_occasions));
    random_gaps = 1'b0;
    seed_limit = seed_occasion_end[1];
    for (int stream = 0; stream < STREAMS; stream++)
      pilot_limit[stream] = 0;
    traffic_start = core_cycle;
    while (seeds_taken < seed_limit)
      @(posedge core_clk);

    // Occasion 0 in two halves, with the empty seed already queued
    wait_cycles(100);
    for (int stream = 0; stream < STREAMS; stream++)
      pilot_limit[stream] = pilot_occasion_end[stream][0] / 2;
    for (int stream = 0; stream < STREAMS; stream++) begin
      while (pilots_taken[stream] < pilot_limit[stream])
        @(posedge core_clk);
    end
    wait_cycles(100);
    if (tims_seen != 0 || seeds_taken != seed_limit)
      fail($sformatf("%0d results and %0d seeds taken with occasion 0 half sent", tims_seen, seeds_taken));
    for (int stream = 0; stream < STREAMS; stream++)
      pilot_limit[stream] = n_pilots[stream];
    while (!pilots_all_taken())
      @(posedge core_clk);

    // Occasion 2 waits in its grids with the queue empty
    while (ests_seen < first_candidate_of(2) * n_re)
      @(posedge core_clk);
    wait_cycles(200);
    if (tims_seen != first_candidate_of(2))
      fail($sformatf("%0d results with the seeds of occasion 2 held back, expected %0d",
                     tims_seen, first_candidate_of(2)));
    seed_limit = n_seeds;
    wait_results();
  endtask

  task automatic test_short();
    run_case("short", 1'b0);
    print_refine_cycles();
  endtask

  // Twenty seeds against the 16-entry queue
  task automatic test_queue();
    logic [31:0] status;
    begin_case("queue");
    if (n_seeds <= 16)
      fail($sformatf("case queue has %0d seeds, the test needs more than 16", n_seeds));
    random_gaps = 1'b0;
    seed_limit = n_seeds;
    for (int stream = 0; stream < STREAMS; stream++)
      pilot_limit[stream] = 0;
    traffic_start = core_cycle;
    wait_cycles(200);
    if (seeds_taken != 16)
      fail($sformatf("%0d seeds taken with no pilots, expected 16 (a full queue)", seeds_taken));
    if (seed_ready !== 1'b0)
      fail("seed_ready is high with the queue full");
    reg_read(REG_STATUS, status);
    if (status[5:0] !== {5'd16, 1'b0})
      fail($sformatf("STATUS %08h with 16 queued seeds and no grid, expected queue count 16 and no candidate", status));

    for (int stream = 0; stream < STREAMS; stream++)
      pilot_limit[stream] = n_pilots[stream];
    wait_results();

    // A queued seed leaves when its candidate finishes
    for (int index = 16; index < n_seeds && index < n_tims; index++) begin
      if (seed_cycle[index] < est_last_cycle[index - 16])
        fail($sformatf("seed %0d taken at cycle %0d with 16 seeds queued, before candidate %0d finished (tim at %0d, est_last at %0d)",
                       index, seed_cycle[index], index - 16, tim_cycle[index - 16], est_last_cycle[index - 16]));
    end
  endtask

  task automatic test_backpressure();
    run_case("mixed", 1'b1);
  endtask

  // Core reset in mid-search, then case short from its start
  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0]  response;
    int          latency;
    int          accepted_before;
    int          reset_cycle;
    int          reset_axi_edge;
    int          results_before;
    int          results_total;
    int          cycles;
    int          edges;
    int          seed_edges;
    int          beat_edges;
    int          pilot_edges;
    logic [31:0] occ_cfg;

    begin_case("occasions");
    occ_cfg = case_occ_cfg;
    results_total = n_tims;
    open_traffic(1'b0);
    wait_tims(1);
    wait_cycles(150);
    if (tims_seen >= n_tims)
      fail("case occasions finished before the core reset");

    // Window read outstanding when the reset falls
    accepted_before = reads_accepted;
    fork
      axi_read(window_address(3, int'(case_tims[tims_seen][3:0]), 7), data, response, latency);
      begin
        wait (reads_accepted != accepted_before);
        #(0.25 * period_ns);
        results_before = tims_seen;
        core_rst_cut = 1'b1;
        next_core_rst_n = 1'b0;
        traffic_start = NEVER;
        traffic_epoch++;
        reset_cycle = core_cycle;
        reset_axi_edge = axi_edge;
        #(0.1 * period_ns);
        check_core_outputs_low("just after core_rst_n fell");
        fork
          watch_core_reset();
        join_none
      end
    join
    if (response !== SLVERR || data !== 32'h0)
      fail($sformatf("window read across the core reset: rresp %0d rdata %08h, expected SLVERR and 0", response, data));

    // Registers during the reset
    reg_read(REG_STATUS, data);
    if (data[7] !== 1'b1)
      fail($sformatf("STATUS %08h during the core reset, bit 7 expected 1", data));
    reg_expect(REG_OCC_CFG, occ_cfg, "OCC_CFG kept through the core reset");
    axi_read(window_address(0, 0, 0), data, response, latency);
    if (response !== SLVERR || data !== 32'h0)
      fail($sformatf("window read during the core reset: rresp %0d rdata %08h, expected SLVERR and 0", response, data));
    begin_case("short");
    while (core_cycle - reset_cycle < 40)
      @(posedge core_clk);

    // Release with a seed and a pilot beat presented at once
    random_gaps = 1'b0;
    for (int stream = 0; stream < STREAMS; stream++)
      pilot_limit[stream] = n_pilots[stream];
    seed_limit = n_seeds;
    @(posedge core_clk);
    traffic_start = core_cycle + 1;
    @(posedge core_clk);
    core_rst_cut = 1'b0;
    next_core_rst_n = 1'b1;
    cycles = core_cycle - reset_cycle;
    edges = axi_edge - reset_axi_edge;
    note($sformatf("core reset for %0d cycles from cycle %0d, after %0d of %0d results of case occasions",
                   cycles, reset_cycle, results_before, results_total));
    if (edges < cycles / 2 - 1)
      fail($sformatf("axi_clk_out rose %0d times in %0d cycles of core reset", edges, cycles));
    wait_cycles(READY_CYCLES);
    seed_edges = edges_between(core_rst_rise_time, first_seed_time, 1);
    if (seed_edges == NEVER)
      fail($sformatf("no seed taken %0d cycles after the core reset", READY_CYCLES));
    else if (seed_edges > RELEASE_MAX)
      fail($sformatf("seed waiting at the core reset release taken at core_clk edge %0d after core_rst_n rose, at most %0d allowed",
                     seed_edges, RELEASE_MAX));
    pilot_edges = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      beat_edges = edges_between(core_rst_rise_time, first_pilot_time[stream], 1);
      if (beat_edges == NEVER)
        fail($sformatf("no pilot beat taken on stream %0d %0d cycles after the core reset", stream, READY_CYCLES));
      else if (beat_edges > RELEASE_MAX)
        fail($sformatf("pilot beat waiting at the core reset release taken on stream %0d at core_clk edge %0d after core_rst_n rose, at most %0d allowed",
                       stream, beat_edges, RELEASE_MAX));
      if (beat_edges != NEVER && beat_edges > pilot_edges)
        pilot_edges = beat_edges;
    end
    note($sformatf("core reset release: first seed taken at core_clk edge %0d after core_rst_n rose, first pilot beats by edge %0d",
                   seed_edges, pilot_edges));
    wait_results();
    reg_expect(REG_CAND_COUNT, n_tims, "CAND_COUNT after the core reset and case short");
    reg_expect(REG_LAST_TIM, case_tims[n_tims - 1], "LAST_TIM after case short");
  endtask

  // Handshake and result outputs stay low while core_rst_n is low
  task automatic watch_core_reset();
    forever begin
      @(posedge core_clk);
      if (core_rst_n)
        break;
      check_core_outputs_low("during the core reset");
    end
  endtask

  // Core reset in every cycle around the second result of case short
  // Offset 0 is the cycle in which the result leaves the sequencer, TIM_STAGES
  // cycles before it is at the tim_valid pin. The sweep starts while a reset
  // asserted earlier is still in the synchronizer and the sequencer still
  // runs, and ends in the cycle after the pin. IRQ_STATUS, CAND_COUNT and
  // LAST_TIM must agree with the beats that the pins gave, for both phases of
  // axi_clk.
  task automatic test_tim_abort();
    int          release_cycle;
    int          first_offset [2];
    int          second_offset [2];
    int          abort_cycle;
    int          beats_before;
    int          trials;
    int          failed_trials;
    int          failures_before;
    bit          given;
    logic [31:0] last_before;
    logic [31:0] expected_last;
    logic [31:0] irq_status;
    logic [31:0] cand_count;
    logic [31:0] last_tim;
    string       trial;

    fork
      watch_tim_pins();
    join_none
    trials = 0;
    failed_trials = 0;

    for (int parity = 0; parity < 2; parity++) begin

      // Undisturbed schedule from a release of this parity
      restart_core("short", parity, release_cycle);
      open_traffic(1'b0);
      wait_tims(2);
      first_offset[parity] = tim_cycle[0] - release_cycle;
      second_offset[parity] = tim_cycle[1] - release_cycle;
      note($sformatf("tim_abort parity %0d: tim 0 and 1 at %0d and %0d cycles after the release",
                     parity, first_offset[parity], second_offset[parity]));

      for (int offset = ABORT_FIRST; offset <= ABORT_LAST; offset++) begin
        trial = $sformatf("core reset at offset %0d (pin at %0d), parity %0d", offset, TIM_STAGES, parity);
        failures_before = fail_count;
        restart_core("short", parity, release_cycle);
        open_traffic(1'b0);
        abort_cycle = release_cycle + second_offset[parity] - TIM_STAGES + offset;

        // Known register values from tim 0
        wait_tims(1);
        if (tim_cycle[0] - release_cycle != first_offset[parity])
          fail($sformatf("%s: tim 0 came %0d cycles after the release, %0d in the undisturbed run",
                         trial, tim_cycle[0] - release_cycle, first_offset[parity]));
        wait_cycles(16);
        reg_write(REG_IRQ_STATUS, 32'h1);
        reg_expect(REG_IRQ_STATUS, 32'h0, {trial, ", IRQ_STATUS cleared after tim 0"});
        reg_expect(REG_CAND_COUNT, 32'h1, {trial, ", CAND_COUNT after tim 0"});
        reg_read(REG_LAST_TIM, last_before);
        if (last_before !== case_tims[0])
          fail($sformatf("%s: LAST_TIM %08h after tim 0, expected %08h", trial, last_before, case_tims[0]));
        if (core_cycle >= abort_cycle - 1)
          fail($sformatf("%s: registers read until cycle %0d, after the reset cycle %0d", trial, core_cycle, abort_cycle));

        // Reset in the chosen cycle
        beats_before = pin_tims;
        do begin
          @(posedge core_clk);
          #(0.25 * period_ns);
        end while (core_cycle < abort_cycle);
        core_rst_cut = 1'b1;
        traffic_start = NEVER;
        traffic_epoch++;
        #(0.1 * period_ns);
        check_core_outputs_low({trial, ", just after core_rst_n fell"});
        fork
          watch_core_reset();
        join_none

        // Registers against the pins, read once the core is out of reset
        restart_core("", parity, release_cycle);
        wait_cycles(READY_CYCLES);
        given = (pin_tims != beats_before);
        if (given != (offset > TIM_STAGES))
          fail($sformatf("%s: tim beat %s, tim_valid is forced low from the cycle in which the reset asserts",
                         trial, given ? "given" : "not given"));
        expected_last = given ? pin_tim_data : last_before;
        reg_read(REG_IRQ_STATUS, irq_status);
        reg_read(REG_CAND_COUNT, cand_count);
        reg_read(REG_LAST_TIM, last_tim);
        if (irq_status !== {31'd0, given})
          fail($sformatf("%s, tim beat %s: IRQ_STATUS %08h, expected %08h",
                         trial, given ? "given" : "not given", irq_status, {31'd0, given}));
        if (cand_count !== 32'd0)
          fail($sformatf("%s, tim beat %s: CAND_COUNT %0d after the reset, expected 0",
                         trial, given ? "given" : "not given", cand_count));
        if (last_tim !== expected_last)
          fail($sformatf("%s, tim beat %s: LAST_TIM %08h, expected %08h",
                         trial, given ? "given" : "not given", last_tim, expected_last));
        note($sformatf("tim_abort offset %2d parity %0d: %s, IRQ_STATUS %08h, CAND_COUNT %0d, LAST_TIM %08h (before %08h), %s",
                       offset, parity, given ? "beat given" : "no beat", irq_status, cand_count, last_tim,
                       last_before, fail_count != failures_before ? "MISMATCH" : "agrees"));
        trials++;
        if (fail_count != failures_before)
          failed_trials++;
      end
    end
    note($sformatf("tim_abort: %0d of %0d trials disagree with the pins", failed_trials, trials));

    // Nothing of the aborted candidates is left for the next run
    restart_core("short", 0, release_cycle);
    open_traffic(1'b0);
    wait_results();
    reg_expect(REG_CAND_COUNT, n_tims, "CAND_COUNT after the reset sweep and case short");
    reg_expect(REG_LAST_TIM, case_tims[n_tims - 1], "LAST_TIM after the reset sweep and case short");
    reg_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after the reset sweep and case short");
  endtask

  // Core reset pulse in mid-derotation, then case long with its first pilots ahead of the seeds
  task automatic test_reset_pulse();
    logic [31:0] status;
    logic [31:0] data;
    int          busy_reads;
    int          pulse_edges;
    int          ready_edges;

    // Short pulse while candidate 0 of case mixed leaves. The pin stays low
    // over only a few rising edges, so the internal reset is shorter than the
    // derotation pipeline and must clear the beats still in it.
    begin_case("mixed");
    open_traffic(1'b0);
    wait_tims(1);
    while (ests_seen < PULSE_ESTS)
      @(posedge core_clk);
    #(0.25 * period_ns);
    core_rst_cut = 1'b1;
    traffic_start = NEVER;
    traffic_epoch++;
    n_tims = 0;
    n_ests = 0;
    #(0.1 * period_ns);
    check_core_outputs_low("just after the core reset pulse fell");
    if (!$value$plusargs("pulse_edges=%d", pulse_edges))
      pulse_edges = PULSE_EDGES;
    repeat (pulse_edges) begin
      @(posedge core_clk);
      check_core_outputs_low("during the core reset pulse");
    end
    #(0.4 * period_ns);
    core_rst_cut = 1'b0;
    note($sformatf("core reset pulse over %0d edges, released at cycle %0d, after %0d est beats of candidate 0 of case mixed",
                   pulse_edges, core_cycle, PULSE_ESTS));

    // Nothing more of the aborted candidate, and no ready before the internal reset ends
    wait_cycles(PULSE_QUIET);
    ready_edges = edges_between(core_rst_fall_time, first_ready_time, 1);
    note($sformatf("core reset pulse: first pil_ready or seed_ready rise at core_clk edge %0d after core_rst_n fell",
                   ready_edges));
    if (ready_edges < RESET_MIN)
      fail($sformatf("pil_ready or seed_ready rose at core_clk edge %0d after a core reset pulse fell, the reset lasts at least %0d cycles",
                     ready_edges, RESET_MIN));
    if (ready_edges == NEVER)
      fail($sformatf("neither pil_ready nor seed_ready rose within %0d cycles of the core reset pulse", PULSE_QUIET));
    reg_expect(REG_CAND_COUNT, 32'h0, "CAND_COUNT after the core reset pulse");
    reg_expect(REG_STATUS, 32'h0, "STATUS after the core reset pulse");

    // A full grid with no seed starts nothing
    begin_case("long");
    if (n_occasions != 2)
      fail($sformatf("case long has %0d occasions, the test needs 2", n_occasions));
    random_gaps = 1'b0;
    seed_limit = 0;
    for (int stream = 0; stream < STREAMS; stream++)
      pilot_limit[stream] = pilot_occasion_end[stream][0];
    traffic_start = core_cycle;
    for (int stream = 0; stream < STREAMS; stream++) begin
      while (pilots_taken[stream] < pilot_limit[stream])
        @(posedge core_clk);
    end
    wait_cycles(100);
    reg_read(REG_STATUS, status);
    if (status[5:0] !== 6'd0 || tims_seen != 0)
      fail($sformatf("STATUS %08h and %0d results with occasion 0 in its grids and no seed, expected no candidate and an empty queue",
                     status, tims_seen));

    // BIST refused for the full grid alone
    reg_write(REG_BIST_CTRL, 32'h1);
    status = '0;
    for (int poll = 0; poll < 8 && !status[1]; poll++) begin
      reg_read(REG_BIST_STATUS, status);
      if (status !== 32'h0 && status !== 32'h2)
        fail($sformatf("BIST_STATUS %08h after a request with a full grid, expected 00000002 (refused)", status));
    end
    if (status !== 32'h2)
      fail($sformatf("BIST_STATUS %08h after a request with a full grid, expected 00000002 (refused)", status));
    reg_read(REG_IRQ_STATUS, data);
    if (data[2] !== 1'b1)
      fail($sformatf("IRQ_STATUS %08h after the refused request, bit 2 expected 1", data));

    // Seeds and occasion 1
    seed_limit = n_seeds;
    for (int stream = 0; stream < STREAMS; stream++)
      pilot_limit[stream] = n_pilots[stream];

    // The last candidate stays in progress until its est_last. A read that
    // returns before that beat was sampled before it too.
    wait_tims(n_tims);
    busy_reads = 0;
    while (ests_seen < n_ests) begin
      reg_read(REG_STATUS, status);
      if (ests_seen < n_ests) begin
        busy_reads++;
        if (status[0] !== 1'b1)
          fail($sformatf("STATUS %08h after %0d of %0d est beats of the last candidate, bit 0 expected 1",
                         status, ests_seen % n_re, n_re));
      end
    end
    if (busy_reads < 4)
      fail($sformatf("only %0d STATUS reads during the last derotation", busy_reads));
    wait_results();
    reg_expect(REG_CAND_COUNT, n_tims, "CAND_COUNT after case long");
    reg_expect(REG_LAST_TIM, case_tims[n_tims - 1], "LAST_TIM after case long");
  endtask

  // AXI reset during the last occasion
  task automatic test_axi_reset();
    int          reset_cycle;
    int          release_cycle;
    int          reset_axi_edge;
    int          edges;
    int          from_fall;
    int          from_rise;
    logic [31:0] data;
    logic [1:0]  response;
    int          latency;

    begin_case("occasions");
    open_traffic(1'b0);
    wait_tims(first_candidate_of(n_occasions - 1) + 1);
    wait_cycles(100);
    if (tims_seen >= n_tims)
      fail("case occasions finished before the AXI reset");

    @(posedge core_clk);
    #(0.25 * period_ns);
    axi_rst_cut = 1'b1;
    next_axi_rst_n = 1'b0;
    reset_cycle = core_cycle;
    reset_axi_edge = axi_edge;
    #(0.1 * period_ns);
    check_axi_outputs_low("just after axi_rst_n fell");
    repeat (40) begin
      @(posedge core_clk);
      check_axi_outputs_low("during the AXI reset");
    end
    edges = axi_edge - reset_axi_edge;
    if (edges < 19)
      fail($sformatf("axi_clk_out rose %0d times in 40 cycles of AXI reset", edges));

    // Release at an axi_clk edge, which still samples the reset, then read
    @(posedge axi_clk_out);
    @(posedge core_clk);
    axi_rst_cut = 1'b0;
    next_axi_rst_n = 1'b1;
    axi_read(REG_OCC_CFG, data, response, latency);
    from_rise = edges_between(axi_rst_rise_time, first_read_time, AXI_DIVIDE);
    note($sformatf("long AXI reset: read waiting at the release taken at axi_clk edge %0d after axi_rst_n rose",
                   from_rise));
    if (from_rise > RELEASE_MAX)
      fail($sformatf("read waiting at the AXI reset release taken at axi_clk edge %0d after axi_rst_n rose, at most %0d allowed",
                     from_rise, RELEASE_MAX));
    if (response !== OKAY || data !== OCC_CFG_RESET)
      fail($sformatf("first read after the AXI reset: OCC_CFG %08h rresp %0d, expected %08h and OKAY",
                     data, response, OCC_CFG_RESET));
    reg_expect(REG_CINIT0_S0, 32'h0, "CINIT0_S0 after the AXI reset");
    reg_expect(REG_CINIT1_S1, 32'h0, "CINIT1_S1 after the AXI reset");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the AXI reset");
    wait_results();

    // A pulse shorter than one axi_clk cycle still holds the AXI logic in
    // reset for at least RESET_MIN of its cycles
    @(posedge axi_clk_out);
    #(0.5 * period_ns);
    axi_rst_cut = 1'b1;
    reset_axi_edge = axi_edge;
    #(0.5 * period_ns);
    axi_rst_cut = 1'b0;
    axi_read(REG_OCC_CFG, data, response, latency);
    edges = axi_edge - reset_axi_edge;
    from_fall = edges_between(axi_rst_fall_time, first_read_time, AXI_DIVIDE);
    from_rise = edges_between(axi_rst_rise_time, first_read_time, AXI_DIVIDE);
    note($sformatf("short AXI reset pulse: read taken at axi_clk edge %0d after axi_rst_n fell and %0d after it rose, done by edge %0d",
                   from_fall, from_rise, edges));
    if (from_fall < RESET_MIN)
      fail($sformatf("read taken at axi_clk edge %0d after a short AXI reset pulse fell, the reset lasts at least %0d cycles",
                     from_fall, RESET_MIN));
    if (from_rise > RELEASE_MAX)
      fail($sformatf("read waiting at a short AXI reset pulse taken at axi_clk edge %0d after its release, at most %0d allowed",
                     from_rise, RELEASE_MAX));
    if (response !== OKAY || data !== OCC_CFG_RESET)
      fail($sformatf("read after a short AXI reset pulse: OCC_CFG %08h rresp %0d", data, response));

    // CAND_COUNT restarts with an AXI reset alone
    restart_core("short", 0, release_cycle);
    open_traffic(1'b0);
    seed_limit = n_seeds - 1;
    while (ests_seen < (n_tims - 1) * n_re)
      @(posedge core_clk);
    wait_cycles(16);
    reg_expect(REG_CAND_COUNT, n_tims - 1, "CAND_COUNT with the last seed of case short held back");
    @(posedge core_clk);
    #(0.25 * period_ns);
    axi_rst_cut = 1'b1;
    wait_cycles(RESET_CYCLES);
    axi_rst_cut = 1'b0;
    reg_expect(REG_CAND_COUNT, 32'h0, "CAND_COUNT after an AXI reset alone");
    if (tims_seen != n_tims - 1)
      fail($sformatf("%0d results before the last seed was sent, expected %0d", tims_seen, n_tims - 1));
    seed_limit = n_seeds;
    wait_results();
    reg_expect(REG_CAND_COUNT, 32'h1, "CAND_COUNT after one result since the AXI reset");
    reg_expect(REG_LAST_TIM, case_tims[n_tims - 1], "LAST_TIM after one result since the AXI reset");
    reg_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after one result since the AXI reset");
    test_axi_refused();
  endtask

  // Transfers refused by an AXI reset at the handshake edge
  wire     core_ready         = &pil_ready & seed_ready;
  realtime address_taken_time = 0.0;
  realtime data_taken_time    = 0.0;
  realtime read_taken_time    = 0.0;
  realtime rvalid_rise_time   = 0.0;
  realtime ready_rise_time    = 0.0;
  bit      watch_ready_high   = 1'b0;
  int      ready_low_cycles   = 0;
  int      ready_low_first    = NEVER;
  bit      watch_irq_low      = 1'b0;
  int      irq_high_cycles    = 0;
  int      irq_high_first     = NEVER;
  int      refused_trials     = 0;
  int      refused_failed     = 0;

  always @(posedge axi_clk_out) begin
    if (s_axi_awvalid && s_axi_awready)
      address_taken_time = $realtime;
    if (s_axi_wvalid && s_axi_wready)
      data_taken_time = $realtime;
    if (s_axi_arvalid && s_axi_arready)
      read_taken_time = $realtime;
  end

  always @(posedge s_axi_rvalid)
    rvalid_rise_time = $realtime;

  always @(posedge core_ready)
    ready_rise_time = $realtime;

  always @(posedge core_clk) begin
    if (watch_ready_high && core_ready !== 1'b1) begin
      if (ready_low_cycles == 0)
        ready_low_first = core_cycle;
      ready_low_cycles++;
    end
    if (watch_irq_low && irq !== 1'b0) begin
      if (irq_high_cycles == 0)
        irq_high_first = core_cycle;
      irq_high_cycles++;
    end
  end

  function automatic int cycles_between(realtime from_time, realtime to_time);
    return int'((to_time - from_time) / period_ns);
  endfunction

  // The transfer is presented until its ready shows at the pins. Then
  // axi_rst_n falls a quarter period into core cycle `position` (0 or 1) of
  // the axi_clk cycle before the handshake edge, and stays low over `hold`
  // rising edges of axi_clk. With late_valids the master drops its valids
  // only at the next edge, as a master with a synchronous reset would, so
  // they are still high at an edge where the ready is already low.
  task automatic refuse_transfer(input bit do_write, input logic [15:0] address, input logic [31:0] data,
                                 input int position, input int hold, input bit late_valids,
                                 input string trial, output int open_edge);
    int reset_axi_edge;
    bit opened;

    // Valids from edge 0
    master_sync_reset = late_valids;
    @(posedge axi_clk_out);
    #(0.5 * period_ns);
    if (do_write) begin
      next_awaddr  = address;
      next_awvalid = 1'b1;
      next_wdata   = data;
      next_wstrb   = 4'hF;
      next_wvalid  = 1'b1;
    end
    else begin
      next_araddr  = address;
      next_arvalid = 1'b1;
    end
    @(posedge axi_clk_out);

    // Ready at the pins
    open_edge = 0;
    forever begin
      #(0.1 * period_ns);
      opened = do_write ? (s_axi_awready || s_axi_wready) : s_axi_arready;
      if (opened || open_edge >= AXI_TIMEOUT)
        break;
      @(posedge axi_clk_out);
      open_edge++;
    end
    if (!opened) begin
      fail($sformatf("%s: no ready within %0d axi_clk edges", trial, AXI_TIMEOUT));
      next_awvalid = 1'b0;
      next_wvalid = 1'b0;
      next_arvalid = 1'b0;
      @(posedge axi_clk_out);
      master_sync_reset = 1'b0;
      return;
    end
    if (do_write && !(s_axi_awready && s_axi_wready))
      fail($sformatf("%s: awready %0d and wready %0d after edge %0d, the trial needs both",
                     trial, s_axi_awready, s_axi_wready, open_edge));

    // Reset before the handshake edge
    reset_axi_edge = axi_edge;
    #((0.15 + position) * period_ns);
    if (axi_edge != reset_axi_edge || !(do_write ? (s_axi_awready && s_axi_wready) : s_axi_arready))
      fail($sformatf("%s: the ready fell or axi_clk rose before the reset", trial));
    axi_rst_cut = 1'b1;
    next_axi_rst_n = 1'b0;
    next_awvalid = 1'b0;
    next_wvalid = 1'b0;
    next_arvalid = 1'b0;
    #(0.1 * period_ns);
    check_axi_outputs_low({trial, ", just after axi_rst_n fell"});

    // No handshake at the edge after the reset
    @(posedge axi_clk_out);
    if ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready))
      fail($sformatf("%s: handshake at the first edge after the reset (awready %0d, wready %0d, arready %0d)",
                     trial, s_axi_awready, s_axi_wready, s_axi_arready));

    // Hold and release
    forever begin
      #(0.1 * period_ns);
      check_axi_outputs_low({trial, ", during the AXI reset"});
      if (axi_edge - reset_axi_edge >= hold)
        break;
      @(posedge core_clk);
    end
    #(0.15 * period_ns);
    axi_rst_cut = 1'b0;
    next_axi_rst_n = 1'b1;
    master_sync_reset = 1'b0;
    mark_progress();
  endtask

  // BIST request on an idle block, seen at the ready pins
  task automatic start_bist(input string trial, output realtime taken_time);
    int cycles;
    if (core_ready !== 1'b1)
      fail($sformatf("%s: pil_ready %02h and seed_ready %0d before the BIST request, the block is not idle",
                     trial, pil_ready, seed_ready));
    reg_write(REG_BIST_CTRL, 32'h1);
    taken_time = (address_taken_time > data_taken_time) ? address_taken_time : data_taken_time;
    cycles = 0;
    while (core_ready === 1'b1 && cycles < 16) begin
      @(posedge core_clk);
      cycles++;
    end
    if (core_ready === 1'b1)
      fail($sformatf("%s: pil_ready and seed_ready still high 16 cycles after the BIST request", trial));
  endtask

  // End of BIST at the ready pins, then its status; duration counts from the write's handshake
  task automatic finish_bist(input string trial, input realtime taken_time, output int duration,
                             output logic [31:0] irq_status);
    logic [31:0] status;
    int          cycles;
    cycles = 0;
    while (core_ready !== 1'b1 && cycles < 2 * BIST_CYCLES) begin
      @(posedge core_clk);
      cycles++;
    end
    mark_progress();
    duration = cycles_between(taken_time, ready_rise_time);
    if (core_ready !== 1'b1 || duration < BIST_ACCESSES || duration > 2 * BIST_CYCLES)
      fail($sformatf("%s: pil_ready and seed_ready back %0d cycles after the BIST request, expected about %0d",
                     trial, duration, BIST_CYCLES));
    wait_cycles(STATUS_SKEW);
    reg_read(REG_BIST_STATUS, status);
    if (status !== 32'h0)
      fail($sformatf("%s: BIST_STATUS %08h after BIST, expected 00000000", trial, status));
    reg_read(REG_IRQ_STATUS, irq_status);
    reg_write(REG_IRQ_STATUS, irq_status);
  endtask

  function automatic string trial_name(string transfer, int position, int hold, bit late_valids);
    string drop;
    if (late_valids)
      drop = "at the next edge";
    else
      drop = "with the reset";
    return $sformatf("%s refused in core cycle %0d, reset over %0d edges, valids dropped %s",
                     transfer, position, hold, drop);
  endfunction

  function automatic void close_trial(string text, int failures_before);
    note($sformatf("%s: %s", text, fail_count != failures_before ? "FAILED" : "passed"));
    refused_trials++;
    if (fail_count != failures_before)
      refused_failed++;
  endfunction

  // Refused BIST_CTRL write: had it been taken, BIST would run and pil_ready
  // and seed_ready would fall for its whole length
  task automatic refused_bist_write(input int position, input int hold, input bit late_valids);
    string       trial;
    int          failures_before;
    int          open_edge;
    int          duration;
    realtime     taken_time;
    logic [31:0] bist_status;
    logic [31:0] status;
    logic [31:0] irq_status;

    trial = trial_name("BIST_CTRL write", position, hold, late_valids);
    failures_before = fail_count;
    if (core_ready !== 1'b1)
      fail($sformatf("%s: pil_ready %02h and seed_ready %0d before the trial, the block is not idle",
                     trial, pil_ready, seed_ready));
    ready_low_cycles = 0;
    watch_ready_high = 1'b1;
    refuse_transfer(1'b1, REG_BIST_CTRL, 32'h1, position, hold, late_valids, trial, open_edge);

    // Nothing started
    reg_read(REG_BIST_STATUS, bist_status);
    reg_read(REG_STATUS, status);
    reg_read(REG_IRQ_STATUS, irq_status);
    watch_ready_high = 1'b0;
    if (bist_status[0] !== 1'b0)
      fail($sformatf("%s: BIST_STATUS %08h, bit 0 expected 0", trial, bist_status));
    if (status[6] !== 1'b0)
      fail($sformatf("%s: STATUS %08h, bit 6 expected 0", trial, status));
    if (irq_status !== 32'h0)
      fail($sformatf("%s: IRQ_STATUS %08h after the AXI reset, expected 00000000", trial, irq_status));
    if (ready_low_cycles != 0)
      fail($sformatf("%s: pil_ready or seed_ready low for %0d cycles from cycle %0d", trial,
                     ready_low_cycles, ready_low_first));

    // An ordinary request afterwards
    start_bist(trial, taken_time);
    finish_bist(trial, taken_time, duration, irq_status);
    if (irq_status[1] !== 1'b1)
      fail($sformatf("%s: IRQ_STATUS %08h after the next BIST, bit 1 expected 1", trial, irq_status));
    close_trial($sformatf("%s: ready after edge %0d, BIST_STATUS %08h, STATUS %08h, ready pins low for %0d cycles, next BIST %0d cycles from its handshake to the ready pins, IRQ_STATUS %08h",
                          trial, open_edge, bist_status, status, ready_low_cycles, duration, irq_status),
                failures_before);
  endtask

  // Refused IRQ_ENABLE write: had it been taken, irq would rise with the
  // IRQ_STATUS bit already set, until the AXI reset clears both registers
  task automatic refused_register_write(input int position, input int hold, input bit late_valids);
    string       trial;
    int          failures_before;
    int          open_edge;
    logic [31:0] irq_status;
    logic [31:0] enable;

    trial = trial_name("IRQ_ENABLE write", position, hold, late_valids);
    failures_before = fail_count;

    // IRQ_STATUS[2] from a request refused in core reset
    @(posedge core_clk);
    #(0.25 * period_ns);
    core_rst_cut = 1'b1;
    wait_cycles(STATUS_SKEW);
    reg_write(REG_BIST_CTRL, 32'h1);
    reg_read(REG_IRQ_STATUS, irq_status);
    @(posedge core_clk);
    #(0.25 * period_ns);
    core_rst_cut = 1'b0;
    wait_cycles(READY_CYCLES);
    if (irq_status !== 32'h4)
      fail($sformatf("%s: IRQ_STATUS %08h after a BIST request in core reset, expected 00000004", trial, irq_status));
    check_irq(1'b0, {trial, ", IRQ_ENABLE 0"});

    irq_high_cycles = 0;
    watch_irq_low = 1'b1;
    refuse_transfer(1'b1, REG_IRQ_ENABLE, 32'h7, position, hold, late_valids, trial, open_edge);
    reg_read(REG_IRQ_ENABLE, enable);
    reg_read(REG_IRQ_STATUS, irq_status);
    check_irq(1'b0, {trial, ", after the AXI reset"});
    watch_irq_low = 1'b0;
    if (enable !== 32'h0)
      fail($sformatf("%s: IRQ_ENABLE %08h after the AXI reset, expected 00000000", trial, enable));
    if (irq_status !== 32'h0)
      fail($sformatf("%s: IRQ_STATUS %08h after the AXI reset, expected 00000000", trial, irq_status));
    if (irq_high_cycles != 0)
      fail($sformatf("%s: irq high for %0d cycles from cycle %0d", trial, irq_high_cycles, irq_high_first));
    close_trial($sformatf("%s: ready after edge %0d, irq high for %0d cycles, then IRQ_ENABLE %08h and IRQ_STATUS %08h",
                          trial, open_edge, irq_high_cycles, enable, irq_status),
                failures_before);
  endtask

  // Window read during BIST, answered after its end. Returns the cycles from
  // the rise of the ready pins at the end of BIST to rvalid. The read is
  // issued BIST_READ_LEAD cycles before the shortest BIST can end, so that
  // its wait stays within the master's timeout.
  task automatic bist_window_read(input string trial, input realtime bist_taken_time, input int partition,
                                  input int slot, input int point, output int answer_cycles);
    logic [31:0] data;
    logic [1:0]  response;
    int          latency;
    while ($realtime < bist_taken_time + (BIST_ACCESSES - BIST_READ_LEAD) * period_ns)
      @(posedge core_clk);
    axi_read(window_address(partition, slot, point), data, response, latency);
    answer_cycles = cycles_between(ready_rise_time, rvalid_rise_time);
    if (ready_rise_time < read_taken_time)
      fail($sformatf("%s: window read taken after the end of BIST", trial));
    if (response !== OKAY || data !== 32'h0)
      fail($sformatf("%s: window read during BIST gave %08h, rresp %0d, expected 0 and OKAY", trial, data, response));
    if (answer_cycles < 0 || answer_cycles > WINDOW_CYCLES)
      fail($sformatf("%s: window read answered %0d cycles after the end of BIST, at most %0d allowed",
                     trial, answer_cycles, WINDOW_CYCLES));
  endtask

  // Refused window read during BIST: had it been taken, it would wait in the
  // core for the end of BIST ahead of the next read and delay its answer
  task automatic refused_window_read(input int position, input int hold, input bit late_valids, input int reference);
    string       trial;
    int          failures_before;
    int          open_edge;
    int          duration;
    int          answer_cycles;
    realtime     taken_time;
    logic [31:0] status;
    logic [31:0] irq_status;

    trial = trial_name("window read", position, hold, late_valids);
    failures_before = fail_count;
    start_bist(trial, taken_time);
    refuse_transfer(1'b0, window_address(hold % 8, 2 * hold, 31 - hold), 32'h0, position, hold, late_valids,
                    trial, open_edge);
    reg_read(REG_BIST_STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("%s: BIST_STATUS %08h once the AXI domain left reset, BIST expected to run", trial, status));
    bist_window_read(trial, taken_time, 7 - hold % 8, 15 - hold, hold, answer_cycles);
    if (answer_cycles > reference + WINDOW_SKEW || answer_cycles < reference - WINDOW_SKEW)
      fail($sformatf("%s: window read answered %0d cycles after the end of BIST, %0d with no refused read",
                     trial, answer_cycles, reference));
    finish_bist(trial, taken_time, duration, irq_status);
    close_trial($sformatf("%s: ready after edge %0d, next window read answered %0d cycles after the end of BIST (reference %0d), IRQ_STATUS %08h",
                          trial, open_edge, answer_cycles, reference, irq_status),
                failures_before);
  endtask

  task automatic test_axi_refused();
    logic [31:0] data;
    logic [1:0]  response;
    int          latency;
    int          duration;
    int          reference;
    realtime     taken_time;
    logic [31:0] irq_status;

    // Window read on an idle block
    axi_read(window_address(1, 2, 3), data, response, latency);
    latency = cycles_between(read_taken_time, rvalid_rise_time);
    if (response !== OKAY || latency > WINDOW_CYCLES)
      fail($sformatf("window read on an idle block: rresp %0d, rvalid %0d cycles after the address handshake",
                     response, latency));
    note($sformatf("idle window read: rvalid %0d cycles after the address handshake", latency));

    // Window read held by BIST, with no refused read before it
    start_bist("reference", taken_time);
    bist_window_read("reference", taken_time, 4, 9, 17, reference);
    finish_bist("reference", taken_time, duration, irq_status);
    if (irq_status[1] !== 1'b1)
      fail($sformatf("reference: IRQ_STATUS %08h after BIST, bit 1 expected 1", irq_status));
    note($sformatf("reference: BIST %0d cycles from the write's handshake to the ready pins, window read answered %0d cycles after its end",
                   duration, reference));

    // Both core cycles and both master resets, AXI reset over 1 to 6 edges
    for (int trial = 0; trial < 6; trial++)
      refused_bist_write(trial % 2, trial + 1, trial / 2 != 1);
    for (int trial = 0; trial < 6; trial++)
      refused_register_write((trial + 1) % 2, trial + 1, trial / 2 != 1);
    for (int trial = 0; trial < 6; trial++)
      refused_window_read(trial % 2, 6 - trial, trial / 2 != 1, reference);
    note($sformatf("refused transfers: %0d of %0d trials failed", refused_failed, refused_trials));
  endtask

  // Pilot and seed ready, watched from traffic start
  int first_ready_cycle = NEVER;

  task automatic watch_ready();
    first_ready_cycle = NEVER;
    forever begin
      @(posedge core_clk);
      if (pil_ready !== 8'h00 || seed_ready !== 1'b0) begin
        first_ready_cycle = core_cycle;
        break;
      end
    end
  endtask

  // Idle BIST with traffic waiting, then a request during a search
  task automatic test_bist();
    logic [31:0] status;
    logic [31:0] data;
    int          start;
    int          last_running;
    int          duration;

    begin_case("short");
    reg_write(REG_IRQ_ENABLE, 32'h6);
    check_irq(1'b0, "before BIST");
    reg_write(REG_BIST_CTRL, 32'h1);
    start = core_cycle;
    wait_bist_start(status);
    if (status[1] !== 1'b0)
      fail($sformatf("BIST_STATUS %08h: request on an idle block refused", status));
    reg_read(REG_STATUS, data);
    if (data[6] !== 1'b1)
      fail($sformatf("STATUS %08h during BIST, bit 6 expected 1", data));

    // Traffic waits while BIST runs; a second request is ignored
    fork
      watch_ready();
    join_none
    open_traffic(1'b0);
    reg_write(REG_BIST_CTRL, 32'h1);
    wait_bist_end(status, last_running);
    duration = core_cycle - start;
    note($sformatf("BIST done within %0d cycles of the request", duration));
    if (duration < BIST_ACCESSES - STATUS_SKEW || duration > 2 * BIST_CYCLES)
      fail($sformatf("BIST took about %0d cycles, expected %0d accesses and about %0d cycles",
                     duration, BIST_ACCESSES, BIST_CYCLES));
    if (status !== 32'h0)
      fail($sformatf("BIST_STATUS %08h after BIST, expected no fail bit and no refusal", status));
    if (first_ready_cycle < last_running - STATUS_SKEW)
      fail($sformatf("pil_ready or seed_ready high at cycle %0d while BIST ran (still running at %0d)",
                     first_ready_cycle, last_running));
    reg_read(REG_IRQ_STATUS, data);
    if (data[2:1] !== 2'b01)
      fail($sformatf("IRQ_STATUS %08h after BIST, expected bit 1 set and bit 2 clear", data));
    check_irq(1'b1, "BIST done enabled");
    reg_write(REG_IRQ_STATUS, 32'h2);
    check_irq(1'b0, "BIST done cleared");

    // Request during the first search
    data = '0;
    for (int poll = 0; poll < 200 && !data[0] && tims_seen == 0; poll++)
      reg_read(REG_STATUS, data);
    if (!data[0] || tims_seen > 0)
      fail($sformatf("STATUS %08h: no first search seen before its result", data));
    reg_write(REG_BIST_CTRL, 32'h1);
    if (tims_seen > 0)
      fail("the first candidate finished before the BIST request was taken");
    status = '0;
    for (int poll = 0; poll < 8 && !status[1]; poll++) begin
      reg_read(REG_BIST_STATUS, status);
      if (status !== 32'h0 && status !== 32'h2)
        fail($sformatf("BIST_STATUS %08h after a request during a search, expected 00000002 (refused)", status));
    end
    if (status !== 32'h2)
      fail($sformatf("BIST_STATUS %08h after a request during a search, expected 00000002 (refused)", status));
    reg_read(REG_IRQ_STATUS, data);
    if (data[2] !== 1'b1)
      fail($sformatf("IRQ_STATUS %08h after the refused request, bit 2 expected 1", data));
    check_irq(1'b1, "BIST refused enabled");
    wait_results();
  endtask

  function automatic bit text_contains(string name, string text);
    for (int start = 0; start + text.len() <= name.len(); start++) begin
      if (name.substr(start, start + text.len() - 1) == text)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Fail bits of the memories whose names hold a fault plusarg's text, as the models match it
  function automatic logic [23:0] fault_mask(string text);
    string       memories [3] = '{"u_grid0", "u_grid1", "u_profile"};
    logic [23:0] mask;
    mask = '0;
    if (text.len() == 0)
      return mask;
    for (int partition = 0; partition < 8; partition++) begin
      foreach (memories[memory]) begin
        if (text_contains($sformatf("u_part%0d.%s", partition, memories[memory]), text))
          mask[3 * partition + memory] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Idle BIST with memories made faulty by +sram_fault (stuck-at) and +sram_coupling
  task automatic test_bist_fault();
    string       stuck;
    string       coupled;
    logic [23:0] stuck_mask;
    logic [23:0] coupled_mask;
    logic [31:0] expected;
    logic [31:0] status;
    logic [31:0] data;
    int          last_running;

    stuck = "";
    coupled = "";
    void'($value$plusargs("sram_fault=%s", stuck));
    void'($value$plusargs("sram_coupling=%s", coupled));
    stuck_mask = fault_mask(stuck);
    coupled_mask = fault_mask(coupled);
    if ((stuck.len() > 0 && stuck_mask == 0) || (coupled.len() > 0 && coupled_mask == 0)
        || (stuck_mask | coupled_mask) == 0) begin
      fail($sformatf("test bist_fault needs +sram_fault or +sram_coupling naming memories (u_part5.u_grid1, u_profile), got '%s' and '%s'",
                     stuck, coupled));
      return;
    end
    expected = {stuck_mask | coupled_mask, 8'h00};

    reg_write(REG_IRQ_ENABLE, 32'h2);
    reg_write(REG_BIST_CTRL, 32'h1);
    wait_bist_start(status);
    wait_bist_end(status, last_running);
    if (status !== expected)
      fail($sformatf("BIST_STATUS %08h with stuck-at faults in '%s' and coupling faults in '%s', expected %08h",
                     status, stuck, coupled, expected));
    reg_read(REG_IRQ_STATUS, data);
    if (data[2:0] !== 3'b010)
      fail($sformatf("IRQ_STATUS %08h after BIST, expected 00000002", data));
    check_irq(1'b1, "BIST done enabled");

    // Profile memories hold zero after BIST
    for (int index = 0; index < 16; index++)
      reg_expect(window_address(index % 8, (5 * index) % 16, (7 * index + 3) % 32), 32'h0, "profile after BIST");
  endtask

  int window_latency_max = 0;

  // Profile-window reads while case queue runs
  task automatic test_window();
    int          reads;
    int          compared;
    int          partition;
    int          slot;
    int          point;
    int          tims_before;
    int          tims_after;
    logic [31:0] data;
    logic [1:0]  response;
    int          latency;

    begin_case("queue");
    open_traffic(1'b0);
    axi_random_delay = 1'b1;
    reads = 0;
    compared = 0;
    while (!results_complete()) begin

      // Alternate between the latest finished candidate and any slot
      partition = int'($urandom_range(7, 0));
      point = int'($urandom_range(31, 0));
      if (reads % 2 == 0 && tims_seen > 0 && tims_seen <= n_tims)
        slot = int'(case_tims[tims_seen - 1][3:0]);
      else
        slot = int'($urandom_range(15, 0));
      tims_before = tims_seen;
      axi_read(window_address(partition, slot, point), data, response, latency);
      tims_after = tims_seen;
      reads++;
      check_window_read(partition, slot, point, data, response, latency, tims_before, tims_after, compared);
      wait_cycles(int'($urandom_range(20, 0)));
    end
    if (reads < 40 || compared < 10)
      fail($sformatf("only %0d window reads during the case, %0d of them compared", reads, compared));
    note($sformatf("%0d window reads during the searches, %0d compared with the profile", reads, compared));
    wait_results();

    // Final profile of every slot
    for (slot = 0; slot < 16; slot++) begin
      for (point = slot % 4; point < 32; point += 4) begin
        partition = (slot + point) % 8;
        axi_read(window_address(partition, slot, point), data, response, latency);
        check_window_read(partition, slot, point, data, response, latency, n_tims, n_tims, compared);
      end
    end
    note($sformatf("%0d window reads compared in all, the slowest answered in %0d cycles", compared, window_latency_max));
  endtask

  // A point is known once its candidate has given tim_valid, until the search of
  // the next candidate in the same slot, which follows the tim of the candidate before it.
  task automatic check_window_read(input int partition, input int slot, input int point, input logic [31:0] data,
                                   input logic [1:0] response, input int latency, input int tims_before, input int tims_after,
                                   inout int compared);
    int owner;
    int successor;
    if (response !== OKAY)
      fail($sformatf("window read p%0d slot %0d point %0d: rresp %0d", partition, slot, point, response));
    if (latency < 0 || latency > WINDOW_CYCLES)
      fail($sformatf("window read p%0d slot %0d point %0d took %0d cycles, at most %0d allowed",
                     partition, slot, point, latency, WINDOW_CYCLES));
    if (latency > window_latency_max)
      window_latency_max = latency;
    owner = -1;
    for (int index = 0; index < tims_before; index++) begin
      if (int'(case_tims[index][3:0]) == slot)
        owner = index;
    end
    if (owner < 0)
      return;
    successor = n_tims;
    for (int index = n_tims - 1; index > owner; index--) begin
      if (int'(case_tims[index][3:0]) == slot)
        successor = index;
    end
    if (successor < n_tims && tims_after >= successor)
      return;
    compared++;
    if (data !== case_profile[owner * 256 + partition * 32 + point])
      fail($sformatf("window read p%0d slot %0d point %0d (candidate %0d): %08h, expected %08h",
                     partition, slot, point, owner, data, case_profile[owner * 256 + partition * 32 + point]));
  endtask

  // Register map
  logic [15:0] unmapped [10] = '{16'h0018, 16'h001C, 16'h0034, 16'h003C, 16'h0048,
                                 16'h0100, 16'h1004, 16'h3FFC, 16'h8004, 16'hC044};

  task automatic test_regs();
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    int          latency;
    logic [31:0] window_before;
    logic [31:0] window_after;

    // Reset values, with bready and rready held back
    axi_ready_delay = 2;
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_OCC_CFG, OCC_CFG_RESET, "OCC_CFG reset value");
    reg_expect(REG_CINIT0_S0, 32'h0, "CINIT0_S0 reset value");
    reg_expect(REG_CINIT0_S1, 32'h0, "CINIT0_S1 reset value");
    reg_expect(REG_CINIT1_S0, 32'h0, "CINIT1_S0 reset value");
    reg_expect(REG_CINIT1_S1, 32'h0, "CINIT1_S1 reset value");
    reg_expect(REG_STATUS, 32'h0, "STATUS reset value");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    reg_expect(REG_CAND_COUNT, 32'h0, "CAND_COUNT reset value");
    reg_expect(REG_LAST_TIM, 32'h0, "LAST_TIM reset value");
    reg_expect(REG_BIST_CTRL, 32'h0, "BIST_CTRL read");
    reg_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS reset value");
    check_irq(1'b0, "after reset");

    // OCC_CFG fields and saturation
    reg_write(REG_OCC_CFG, 32'h0000_0000);
    reg_expect(REG_OCC_CFG, 32'h0008_0001, "OCC_CFG n_sym 0 and fft_log2 0");
    reg_write(REG_OCC_CFG, 32'h0007_0160);
    reg_expect(REG_OCC_CFG, 32'h0008_0160, "OCC_CFG fft_log2 7");
    reg_write(REG_OCC_CFG, 32'h000F_0160);
    reg_expect(REG_OCC_CFG, 32'h000C_0160, "OCC_CFG fft_log2 15");
    reg_write(REG_OCC_CFG, 32'h000D_0060);
    reg_expect(REG_OCC_CFG, 32'h000C_0060, "OCC_CFG fft_log2 13");
    reg_write(REG_OCC_CFG, 32'h0009_01C0);
    reg_expect(REG_OCC_CFG, 32'h0009_01C0, "OCC_CFG n_sym 192, fft_log2 9");
    reg_write(REG_OCC_CFG, 32'hFFF0_FE30);
    reg_expect(REG_OCC_CFG, 32'h0008_0030, "OCC_CFG with the unused bits set");

    // Byte strobes
    reg_write(REG_OCC_CFG, 32'h000B_0160);
    reg_write(REG_OCC_CFG, 32'h0000_0000, 4'b0001);
    reg_expect(REG_OCC_CFG, 32'h000B_0101, "OCC_CFG byte 0 written with 0");
    reg_write(REG_OCC_CFG, 32'h0007_FF00, 4'b0100);
    reg_expect(REG_OCC_CFG, 32'h0008_0101, "OCC_CFG byte 2 written with fft_log2 7");
    reg_write(REG_CINIT0_S0, 32'hFFFF_FFFF);
    reg_expect(REG_CINIT0_S0, 32'h7FFF_FFFF, "CINIT0_S0 all ones");
    reg_write(REG_CINIT0_S1, 32'h1234_5678);
    reg_write(REG_CINIT0_S1, 32'hAABB_CCDD, 4'b0101);
    reg_expect(REG_CINIT0_S1, 32'h12BB_56DD, "CINIT0_S1 bytes 0 and 2");
    reg_write(REG_CINIT1_S0, 32'h7654_3210);
    reg_expect(REG_CINIT1_S0, 32'h7654_3210, "CINIT1_S0");
    reg_write(REG_CINIT1_S1, 32'hFFFF_FFFF);
    reg_write(REG_CINIT1_S1, 32'h0000_0000, 4'b1010);
    reg_expect(REG_CINIT1_S1, 32'h00FF_00FF, "CINIT1_S1 bytes 1 and 3 cleared");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h0000_0007, "IRQ_ENABLE all ones");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // Address bits 1:0
    reg_expect(REG_ID | 16'h3, ID_VALUE, "ID at offset 3");
    reg_write(REG_CINIT1_S0 | 16'h2, 32'h0102_0304);
    reg_expect(REG_CINIT1_S0 | 16'h1, 32'h0102_0304, "CINIT1_S0 written and read with address bits 1:0 set");

    // Read-only registers, unmapped addresses and the window ignore writes
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_CAND_COUNT, 32'hFFFF_FFFF);
    reg_write(REG_LAST_TIM, 32'hFFFF_FFFF);
    reg_write(REG_BIST_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h0, "STATUS after a write");
    reg_expect(REG_CAND_COUNT, 32'h0, "CAND_COUNT after a write");
    reg_expect(REG_LAST_TIM, 32'h0, "LAST_TIM after a write");
    reg_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after a write");
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF);
      reg_expect(unmapped[index], 32'h0, $sformatf("unmapped address %04h", unmapped[index]));
    end
    reg_expect(REG_OCC_CFG, 32'h0008_0101, "OCC_CFG after writes to unmapped addresses");
    reg_expect(REG_CINIT0_S0, 32'h7FFF_FFFF, "CINIT0_S0 after writes to unmapped addresses");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writes to unmapped addresses");
    reg_read(window_address(2, 9, 17), window_before);
    reg_write(window_address(2, 9, 17), ~window_before);
    reg_read(window_address(2, 9, 17), window_after);
    if (window_after !== window_before)
      fail($sformatf("profile window changed by a write: %08h before, %08h after", window_before, window_after));

    // Write and read of OCC_CFG in the same cycle
    axi_transfer(1'b1, REG_OCC_CFG, 32'h000B_0130, 4'hF, 1'b1, REG_OCC_CFG, write_response, data, read_response, latency);
    if (write_response !== OKAY || read_response !== OKAY || data !== 32'h000B_0130)
      fail($sformatf("OCC_CFG written and read together: read %08h (bresp %0d, rresp %0d), expected 000b0130",
                     data, write_response, read_response));
    axi_transfer(1'b1, REG_OCC_CFG, 32'h000F_0000, 4'hF, 1'b1, REG_OCC_CFG, write_response, data, read_response, latency);
    if (write_response !== OKAY || read_response !== OKAY || data !== 32'h000C_0001)
      fail($sformatf("OCC_CFG written with saturation and read together: read %08h, expected 000c0001", data));

    // Back to reset values, then case short
    axi_ready_delay = 0;
    reg_write(REG_OCC_CFG, OCC_CFG_RESET);
    reg_write(REG_CINIT0_S0, 32'h0);
    reg_write(REG_CINIT0_S1, 32'h0);
    reg_write(REG_CINIT1_S0, 32'h0);
    reg_write(REG_CINIT1_S1, 32'h0);
    run_case("short", 1'b0);
    reg_expect(REG_CAND_COUNT, n_tims, "CAND_COUNT after case short");
    reg_expect(REG_LAST_TIM, case_tims[n_tims - 1], "LAST_TIM after case short");
    reg_expect(REG_STATUS, 32'h0, "STATUS after case short");

    // Interrupt status, enable and level
    reg_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after case short");
    check_irq(1'b0, "candidate done not enabled");
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after writing 0");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    check_irq(1'b1, "candidate done enabled");
    reg_write(REG_IRQ_ENABLE, 32'h6);
    check_irq(1'b0, "candidate done disabled again");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    check_irq(1'b1, "candidate done enabled again");
    reg_write(REG_IRQ_STATUS, 32'h6);
    reg_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after clearing bits 1 and 2");
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing bit 0");
    check_irq(1'b0, "candidate done cleared");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : watchdog
    forever begin
      @(posedge core_clk);
      if (core_cycle - last_progress > STALL_CYCLES) begin
        fail($sformatf("watchdog: nothing moved for %0d cycles (%0d of %0d tim, %0d of %0d est beats, %0d of %0d seeds taken)",
                       STALL_CYCLES, tims_seen, n_tims, ests_seen, n_ests, seeds_taken, n_seeds));
        finish_run();
      end
      if (core_cycle > RUN_CYCLES) begin
        fail($sformatf("watchdog: the run exceeded %0d cycles", RUN_CYCLES));
        finish_run();
      end
    end
  end


  initial begin : main
    int seed;
    for (int stream = 0; stream < STREAMS; stream++) begin
      n_pilots[stream] = 0;
      pilot_limit[stream] = 0;
      pilots_taken[stream] = 0;
      pilot_last_cycle[stream] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    for (int stream = 0; stream < STREAMS; stream++) begin
      automatic int lane = stream;
      fork
        drive_stream(lane);
      join_none
    end
    fork
      drive_seeds();
    join_none

    // Outputs are judged only once the reset has acted
    power_on_reset();
    fork
      watch_results();
      watch_axi();
    join_none
    note($sformatf("test %s, core_clk period %0.3f ns, seed %0d", test_name, period_ns, seed));
    case (test_name)
      "virus":        test_virus();
      "occasions":    test_occasions();
      "short":        test_short();
      "queue":        test_queue();
      "backpressure": test_backpressure();
      "core_reset":   begin
                        test_core_reset();
                        test_tim_abort();
                      end
      "tim_abort":    test_tim_abort();
      "reset_pulse":  test_reset_pulse();
      "axi_reset":    test_axi_reset();
      "bist":         test_bist();
      "bist_fault":   test_bist_fault();
      "window":       test_window();
      "regs":         test_regs();
      default:        fail($sformatf("unknown test '%s'", test_name));
    endcase
    wait_cycles(20);
    finish_run();
  end

endmodule
