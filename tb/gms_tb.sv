// Privas-GMS top-level testbench

`timescale 1ns/1ps

module gms_tb;

  localparam int MU_ROWS = 65536;
  localparam int CALO_ROWS = 16384;
  localparam int RST_ROWS = 512;
  localparam int OUT_ROWS = 8192;
  localparam int OP_ROWS = 4096;
  localparam int HRST_ROWS = 256;
  localparam int GROUP_ROWS = 256;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_EITHER = 2;
  localparam int CHECK_EXACT = 1;
  localparam int CHECK_ONE_OF = 2;
  localparam int CHECK_POLL = 3;
  localparam int GROUP_COMMIT = 1;
  localparam int GROUP_TABLE = 2;

  // Ports
  logic          clk = 0;
  logic          rst_n = 1;
  logic [143:0]  mu_b_data = '0;
  logic [143:0]  mu_o_data = '0;
  logic [143:0]  mu_e_data = '0;
  logic          mu_valid = 0;
  logic          mu_first = 0;
  logic [11:0]   mu_bx = '0;
  logic [255:0]  calo_data = '0;
  logic          calo_valid = 0;
  logic [4:0]    calo_beat = '0;
  logic [11:0]   calo_bx = '0;
  wire  [63:0]   gm_muon0;
  wire  [63:0]   gm_muon1;
  wire           gm_valid;
  wire           gm_first;
  wire  [11:0]   gm_bx;
  logic [287:0]  ro_in = '0;
  wire  [287:0]  ro_out;
  logic          hclk = 0;
  logic          hresetn = 1;
  logic          hsel = 0;
  logic [11:0]   haddr = '0;
  logic [1:0]    htrans = '0;
  logic          hwrite = 0;
  logic [2:0]    hsize = '0;
  logic [31:0]   hwdata = '0;
  wire           hready;
  wire           hreadyout;
  wire           hresp;
  wire  [31:0]   hrdata;
  wire  [15:0]   scan_out;

  logic          other_owner = 0;
  logic          other_ready = 1;

  assign hready = other_owner ? other_ready : hreadyout;

  gms dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .mu_b_data  (mu_b_data),
    .mu_o_data  (mu_o_data),
    .mu_e_data  (mu_e_data),
    .mu_valid   (mu_valid),
    .mu_first   (mu_first),
    .mu_bx      (mu_bx),
    .calo_data  (calo_data),
    .calo_valid (calo_valid),
    .calo_beat  (calo_beat),
    .calo_bx    (calo_bx),
    .gm_muon0   (gm_muon0),
    .gm_muon1   (gm_muon1),
    .gm_valid   (gm_valid),
    .gm_first   (gm_first),
    .gm_bx      (gm_bx),
    .ro_in      (ro_in),
    .ro_out     (ro_out),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // Case files
  logic [471:0]  mu_mem    [0:MU_ROWS-1];
  logic [299:0]  calo_mem  [0:CALO_ROWS-1];
  logic [31:0]   rst_mem   [0:RST_ROWS-1];
  logic [1079:0] out_mem   [0:OUT_ROWS-1];
  logic [263:0]  op_mem    [0:OP_ROWS-1];
  logic [31:0]   hrst_mem  [0:HRST_ROWS-1];
  logic [31:0]   group_mem [0:GROUP_ROWS-1];
  logic [31:0]   params    [0:15];

  string test_name;
  string cases_dir;
  real   period_ns;
  int    seed;

  int n_mu, n_calo, n_rst, n_out, n_ops, n_hrst, n_groups;
  int end_edge, check_from, junk, sustained_first, sustained_last, access_max;

  // Run state
  int    errors = 0;
  int    max_errors = 20;
  string first_error = "";
  bit    finished = 0;
  int    core_cycle = 0;
  int    hclk_edge = 0;
  longint unsigned core_random = 64'h9E3779B97F4A7C15;
  longint unsigned bus_random = 64'hD1B54A32D192ED03;

  // Reset windows in which the control inputs may carry random values
  int    window_from [0:RST_ROWS-1];
  int    window_to   [0:RST_ROWS-1];
  int    n_windows = 0;

  // Race groups
  real   group_addr_time [0:GROUP_ROWS-1];
  real   group_ok_time   [0:GROUP_ROWS-1];
  bit    group_addr_seen [0:GROUP_ROWS-1];
  bit    group_ok_seen   [0:GROUP_ROWS-1];
  bit    group_new_taken [0:GROUP_ROWS-1];

  // Output checking
  int    out_index = 0;
  bit    allow_old;
  bit    allow_new;
  int    crossings_checked = 0;
  int    race_old = 0;
  int    race_new = 0;
  int    race_same = 0;
  int    pairs_checked = 0;
  logic [287:0] ro_history [0:2];

  // Figures from the outputs
  int    observed_first_cycle = -1;
  int    observed_pairs = 0;
  int    observed_queue [$];
  int    observed_index = -1;
  int    observed_last = -1;
  int    latency_worst = -1;
  int    sustained_previous = -1;
  int    crossing_interval_worst = -1;
  int    crossings_observed = 0;

  // Bus master
  int    op_next = 0;
  int    ops_done = 0;
  bit    address_active = 0;
  int    address_op = 0;
  bit    data_active = 0;
  int    data_op = 0;
  bit    data_ignore = 0;
  bit    data_idle = 0;
  int    data_waits = 0;
  bit    data_error_first = 0;
  int    data_start_edge = 0;
  bit    other_active = 0;
  int    other_left = 0;
  bit    poll_active = 0;
  int    poll_op = 0;
  int    poll_tries = 0;
  int    poll_issued = 0;
  bit    op_finished [0:OP_ROWS-1];
  bit    poll_matched = 0;
  bit    bus_armed = 0;
  bit    previous_low = 0;
  int    hrst_index = 0;
  int    transfers_done = 0;
  logic  sampled_hreadyout;
  logic  sampled_hresp;
  logic [31:0] sampled_hrdata;
  logic  sampled_hready;

  // Helpers

  function automatic logic [31:0] core_word();
    core_random ^= core_random << 13;
    core_random ^= core_random >> 7;
    core_random ^= core_random << 17;
    return core_random[31:0];
  endfunction

  function automatic logic [31:0] bus_word();
    bus_random ^= bus_random << 13;
    bus_random ^= bus_random >> 7;
    bus_random ^= bus_random << 17;
    return bus_random[31:0];
  endfunction

  function automatic logic [287:0] core_wide();
    logic [287:0] value;
    for (int i = 0; i < 9; i++) value[32*i +: 32] = core_word();
    return value;
  endfunction

  task automatic report_error(string message);
    errors++;
    $display("gms_tb: error at %0t ps, core cycle %0d, hclk tick %0d: %s", $time, core_cycle, hclk_edge,
             message);
    if (errors == 1) first_error = message;
    if (errors >= max_errors) finish_run();
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    $display("gms_tb: %0d crossings and %0d output pairs checked, %0d of %0d bus operations done",
             crossings_checked, pairs_checked, ops_done, n_ops);
    if (race_old + race_new + race_same > 0)
      $display("gms_tb: crossings racing a bus write: %0d took the old word or set, %0d the new, %0d saw no difference",
               race_old, race_new, race_same);
    if (errors == 0 && latency_worst >= 0) $display("FIGURE latency_cycles %0d", latency_worst);
    if (errors == 0 && crossing_interval_worst >= 0)
      $display("FIGURE crossing_cycles %0d", crossing_interval_worst);
    // Bounds of the sustained traffic, for a power window
    if (errors == 0 && sustained_first >= 0 && sustained_first < n_out && sustained_last < n_out) begin
      $display("FIGURE traffic_start_ns %0d", int'(edge_time(int'(out_mem[0][1079:1056]))));
      $display("FIGURE traffic_end_ns %0d", int'(edge_time(int'(out_mem[n_out - 1][1079:1056]) + 56)));
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  function automatic real edge_time(int tick);
    return (tick + 0.5) * period_ns;
  endfunction

  function automatic real hclk_time(int tick);
    return tick * 5.0 + 2.7;
  endfunction

  // Op fields
  function automatic int op_start(int i);         return int'(op_mem[i][243:220]); endfunction
  function automatic int op_kind(int i);          return int'(op_mem[i][219:216]); endfunction
  function automatic logic [1:0] op_htrans(int i); return op_mem[i][215:214]; endfunction
  function automatic logic op_write(int i);       return op_mem[i][213]; endfunction
  function automatic logic [2:0] op_size(int i);  return op_mem[i][212:210]; endfunction
  function automatic logic [11:0] op_address(int i); return op_mem[i][209:198]; endfunction
  function automatic logic [31:0] op_wdata(int i); return op_mem[i][197:166]; endfunction
  function automatic int op_resp(int i);          return int'(op_mem[i][165:164]); endfunction
  function automatic int op_check(int i);         return int'(op_mem[i][163:160]); endfunction
  function automatic logic [7:0] op_flags(int i); return op_mem[i][159:152]; endfunction
  function automatic int op_group(int i);         return int'(op_mem[i][151:144]); endfunction
  function automatic logic [31:0] op_mask(int i); return op_mem[i][143:112]; endfunction
  function automatic logic [31:0] op_v0(int i);   return op_mem[i][111:80]; endfunction
  function automatic logic [31:0] op_v1(int i);   return op_mem[i][79:48]; endfunction
  function automatic int op_tries(int i);         return int'(op_mem[i][47:32]); endfunction
  function automatic int op_waits(int i);         return int'(op_mem[i][31:24]); endfunction
  function automatic int op_finish(int i);        return int'(op_mem[i][23:0]); endfunction

  function automatic bit op_pipelined(int i); return op_flags(i)[0]; endfunction
  function automatic bit op_abandon(int i);   return op_flags(i)[1]; endfunction
  function automatic bit op_exact(int i);     return op_flags(i)[2]; endfunction
  function automatic bit op_zero_wait(int i); return op_flags(i)[3]; endfunction
  function automatic bit op_burst(int i);     return op_flags(i)[4]; endfunction

  function automatic string op_text(int i);
    return $sformatf("op %0d (%s %03h size %0d htrans %0d, scheduled hclk %0d)", i,
                     op_write(i) ? "write" : "read", op_address(i), op_size(i), op_htrans(i), op_start(i));
  endfunction

  // Load the case

  initial begin : load
    string path;
    int low;
    int tick;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.998;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 20;
    core_random ^= 64'(seed) * 64'h2545F4914F6CDD1D;
    bus_random ^= 64'(seed) * 64'h9E3779B97F4A7C15;
    path = {cases_dir, "/", test_name, "/"};
    for (int i = 0; i < 16; i++) params[i] = '0;
    $readmemh({path, "params.hex"}, params);
    $readmemh({path, "mu.hex"}, mu_mem);
    $readmemh({path, "calo.hex"}, calo_mem);
    $readmemh({path, "rst.hex"}, rst_mem);
    $readmemh({path, "out.hex"}, out_mem);
    $readmemh({path, "ops.hex"}, op_mem);
    $readmemh({path, "hrst.hex"}, hrst_mem);
    $readmemh({path, "groups.hex"}, group_mem);
    n_mu = params[0];
    n_calo = params[1];
    n_rst = params[2];
    n_out = params[3];
    n_ops = params[4];
    n_hrst = params[5];
    end_edge = params[6];
    check_from = params[7];
    junk = params[8];
    sustained_first = params[9];
    sustained_last = params[10];
    n_groups = params[11];
    access_max = params[12];
    // A run may fix its own core period, to check the bridge at another clock ratio
    if (params[13] != 0) period_ns = real'(params[13]) / 1000.0;
    if (n_rst == 0 || end_edge == 0) begin
      $display("BENCH FAIL case %s could not be read from %s", test_name, path);
      $finish;
    end
    $display("gms_tb: run %s, clk period %0.3f ns, %0d core cycles, %0d crossings with output, %0d bus operations",
             test_name, period_ns, end_edge, n_out, n_ops);

    // Find the reset windows: before the first release, and from A + 3 to E + 2 for later ones
    low = -1;
    for (int i = 0; i < n_rst; i++) begin
      tick = int'(rst_mem[i][31:8]);
      if (rst_mem[i][0] == 1'b0 && low < 0) low = tick;
      else if (rst_mem[i][0] == 1'b1 && low >= 0) begin
        window_from[n_windows] = (n_windows == 0) ? 0 : low + 3;
        window_to[n_windows] = tick + 2;
        n_windows++;
        low = -1;
      end
    end
    for (int i = 0; i < OP_ROWS; i++) op_finished[i] = 0;
    for (int g = 0; g < GROUP_ROWS; g++) begin
      group_addr_seen[g] = 0;
      group_ok_seen[g] = 0;
      group_new_taken[g] = 0;
    end
  end

  // Clocks

  initial begin : core_clock
    wait (end_edge != 0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin : bus_clock
    #2.7 hclk = 1;
    forever #2.5 hclk = ~hclk;
  end

  // Watchdog

  initial begin : watchdog
    #1;
    #(edge_time(end_edge) + 20000.0);
    report_error("watchdog: the run did not finish");
    finish_run();
  end

  // Core domain: drive away from the tick, sample just before it

  function automatic bit control_junk(int tick);
    if (!junk[2]) return 0;
    for (int i = 0; i < n_windows; i++)
      if (tick >= window_from[i] && tick <= window_to[i]) return 1;
    return 0;
  endfunction

  int mu_index = 0;
  int calo_index = 0;
  int rst_index = 0;

  task automatic drive_core(int tick);
    logic [471:0] mu_row;
    logic [299:0] calo_row;
    logic [287:0] noise;
    bit random_control = control_junk(tick);
    while (rst_index < n_rst && int'(rst_mem[rst_index][31:8]) <= tick) begin
      rst_n = rst_mem[rst_index][0];
      rst_index++;
    end
    if (mu_index < n_mu && int'(mu_mem[mu_index][471:448]) == tick) begin
      mu_row = mu_mem[mu_index];
      mu_index++;
      mu_valid = mu_row[445];
      mu_first = mu_row[444];
      mu_bx = mu_row[443:432];
      mu_e_data = mu_row[431:288];
      mu_o_data = mu_row[287:144];
      mu_b_data = mu_row[143:0];
    end else begin
      noise = core_wide();
      mu_valid = junk[0] ? noise[0] : 1'b0;
      mu_first = random_control ? noise[1] : 1'b0;
      mu_bx = junk[0] ? noise[15:4] : 12'h000;
      if (random_control) mu_valid = noise[2];
      noise = junk[0] ? core_wide() : '0;
      mu_b_data = noise[143:0];
      mu_o_data = noise[287:144];
      noise = junk[0] ? core_wide() : '0;
      mu_e_data = noise[143:0];
    end
    if (calo_index < n_calo && int'(calo_mem[calo_index][299:276]) == tick) begin
      calo_row = calo_mem[calo_index];
      calo_index++;
      calo_valid = calo_row[273];
      calo_beat = calo_row[272:268];
      calo_bx = calo_row[267:256];
      calo_data = calo_row[255:0];
    end else begin
      noise = core_wide();
      calo_valid = random_control ? noise[0] : 1'b0;
      calo_beat = (junk[0] || random_control) ? noise[5:1] : 5'd0;
      calo_bx = junk[0] ? noise[17:6] : 12'h000;
      noise = junk[0] ? core_wide() : '0;
      calo_data = noise[255:0];
    end
    ro_in = core_wide();
    ro_history[tick % 3] = ro_in;
  endtask

  function automatic logic [63:0] expected_muon(int row, bit alternative, int index);
    return out_mem[row][(alternative ? 512 : 0) + 64 * index +: 64];
  endfunction

  task automatic start_alternatives(int row);
    int group = int'(out_mem[row][1055:1048]);
    int start = int'(out_mem[row][1079:1056]);
    real mu_first_time = edge_time(start);
    allow_old = 1;
    allow_new = 0;
    if (group == 0) return;
    allow_new = 1;
    if (group_new_taken[group]) allow_old = 0;
    if (!group_addr_seen[group]) allow_new = 0;
    else if (int'(group_mem[group - 1][31:24]) == GROUP_COMMIT && mu_first_time < group_addr_time[group])
      allow_new = 0;
    else if (int'(group_mem[group - 1][31:24]) == GROUP_TABLE
             && mu_first_time + 40.0 * period_ns < group_addr_time[group])
      allow_new = 0;
    if (group_ok_seen[group] && mu_first_time > group_ok_time[group]) allow_old = 0;
    if (!allow_old && !allow_new)
      report_error($sformatf("crossing at cycle %0d: race group %0d allows no outcome", start, group));
  endtask

  task automatic check_outputs(int cycle);
    logic [63:0] expect0, expect1;
    bit expect_valid = 0;
    int pair = 0;
    int start = 0;
    logic [11:0] expect_bx = '0;
    logic [3:0] mask;

    // Readout bus: ro_in two cycles later, from the first cycle on
    if (cycle >= 3 && ro_out !== ro_history[(cycle - 2) % 3])
      report_error($sformatf("ro_out %h, expected %h", ro_out, ro_history[(cycle - 2) % 3]));

    if (cycle < check_from) return;
    while (out_index < n_out && int'(out_mem[out_index][1079:1056]) + 55 < cycle) out_index++;
    if (out_index < n_out) begin
      start = int'(out_mem[out_index][1079:1056]);
      mask = out_mem[out_index][1043:1040];
      if (cycle >= start + 52 && cycle <= start + 55 && mask[cycle - start - 52]) begin
        expect_valid = 1;
        pair = cycle - start - 52;
        expect_bx = out_mem[out_index][1035:1024];
      end
    end

    if (!expect_valid) begin
      if (gm_valid !== 1'b0 || gm_first !== 1'b0 || gm_bx !== 12'h000 || gm_muon0 !== 64'h0 || gm_muon1 !== 64'h0)
        report_error($sformatf("idle outputs valid %b first %b bx %h muon0 %h muon1 %h, expected all 0",
                               gm_valid, gm_first, gm_bx, gm_muon0, gm_muon1));
    end else begin
      bit old_matches, new_matches;
      if (pair == 0) start_alternatives(out_index);
      old_matches = gm_muon0 === expected_muon(out_index, 0, 2 * pair)
                    && gm_muon1 === expected_muon(out_index, 0, 2 * pair + 1);
      new_matches = gm_muon0 === expected_muon(out_index, 1, 2 * pair)
                    && gm_muon1 === expected_muon(out_index, 1, 2 * pair + 1);
      if (gm_valid !== 1'b1 || gm_first !== (pair == 0) || gm_bx !== expect_bx
          || !(allow_old && old_matches || allow_new && new_matches)) begin
        string alternative = "";
        if (allow_old && allow_new)
          alternative = $sformatf(" or muon0 %h muon1 %h", expected_muon(out_index, 1, 2 * pair),
                                  expected_muon(out_index, 1, 2 * pair + 1));
        report_error($sformatf("crossing at input cycle %0d pair %0d: got valid %b first %b bx %h muon0 %h muon1 %h, expected bx %h muon0 %h muon1 %h%s",
                               start, pair, gm_valid, gm_first, gm_bx, gm_muon0, gm_muon1, expect_bx,
                               expected_muon(out_index, allow_new && !allow_old, 2 * pair),
                               expected_muon(out_index, allow_new && !allow_old, 2 * pair + 1), alternative));
      end else begin
        allow_old = allow_old && old_matches;
        allow_new = allow_new && new_matches;
      end
      pairs_checked++;
      if (pair == 3 || !mask[pair + 1]) begin
        int group = int'(out_mem[out_index][1055:1048]);
        crossings_checked++;
        if (group != 0 && allow_new && !allow_old) group_new_taken[group] = 1;
        if (group != 0) begin
          if (allow_old && allow_new) race_same++;
          else if (allow_new) race_new++;
          else race_old++;
        end
      end
    end
    measure_outputs(cycle);
  endtask

  // Latency and interval from what the outputs show, matched to the inputs by order and bx
  task automatic measure_outputs(int cycle);
    if (gm_valid === 1'b1 && gm_first === 1'b1) begin
      observed_first_cycle = cycle;
      observed_pairs = 1;
      observed_index = -1;
      for (int i = observed_last + 1; i < n_out; i++) begin
        int start = int'(out_mem[i][1079:1056]);
        if (out_mem[i][1043:1040] == 4'hF && out_mem[i][1035:1024] == gm_bx && start + 11 < cycle
            && start + 200 > cycle) begin
          observed_index = i;
          break;
        end
      end
    end else if (gm_valid === 1'b1 && observed_first_cycle >= 0 && cycle == observed_first_cycle + observed_pairs) begin
      observed_pairs++;
      if (observed_pairs == 4 && observed_index >= 0) begin
        int start = int'(out_mem[observed_index][1079:1056]);
        int latency = cycle - (start + 11);
        if (latency > latency_worst) latency_worst = latency;
        observed_last = observed_index;
        crossings_observed++;
        if (observed_index >= sustained_first && observed_index <= sustained_last) begin
          if (sustained_previous >= 0 && observed_first_cycle - sustained_previous > crossing_interval_worst)
            crossing_interval_worst = observed_first_cycle - sustained_previous;
          sustained_previous = observed_first_cycle;
        end
      end
    end
  endtask

  initial begin : core_process
    #0.0005;
    wait (end_edge != 0);
    drive_core(0);
    for (int tick = 0; ; tick++) begin
      #(edge_time(tick) - 0.05 - $realtime);
      core_cycle = tick;
      check_outputs(tick);
      @(posedge clk);
      #0.25;
      drive_core(tick + 1);
      if (tick > 0 && tick % 5000 == 0)
        $display("gms_tb: core cycle %0d, %0d crossings checked, %0d of %0d bus operations done",
                 tick, crossings_checked, ops_done, n_ops);
      if (tick >= end_edge && ops_done >= n_ops && !data_active) begin
        if (out_index < n_out && int'(out_mem[n_out - 1][1079:1056]) + 55 >= tick)
          report_error("run ended before the last crossing's output");
        finish_run();
      end
    end
  end

  // Bus domain

  task automatic complete_data_phase(int tick);
    int i = data_op;
    bit okay = !sampled_hresp;
    bit accepted_response;
    if (data_ignore) begin
      data_active = 0;
      return;
    end
    if (data_idle) begin
      if (sampled_hrdata !== 32'h0)
        report_error($sformatf("%s: hrdata %h on an IDLE or BUSY transfer", op_text(i), sampled_hrdata));
      if (!okay || data_waits != 0)
        report_error($sformatf("%s: IDLE or BUSY transfer got hresp %b after %0d wait states",
                               op_text(i), sampled_hresp, data_waits));
      data_active = 0;
      op_done(i);
      return;
    end
    case (op_resp(i))
      RESP_OKAY: accepted_response = okay;
      RESP_ERROR: accepted_response = !okay;
      default: accepted_response = 1;
    endcase
    if (!accepted_response)
      report_error($sformatf("%s: got %s, expected %s", op_text(i), okay ? "OKAY" : "ERROR",
                             op_resp(i) == RESP_OKAY ? "OKAY" : "ERROR"));
    if (okay && op_zero_wait(i) && data_waits != 0)
      report_error($sformatf("%s: %0d wait states, expected none", op_text(i), data_waits));
    if (tick > op_finish(i) && !op_burst(i))
      report_error($sformatf("%s: completed at hclk %0d, later than the assumed bound (hclk %0d)",
                             op_text(i), tick, op_finish(i)));
    if (op_group(i) != 0) begin
      group_ok_time[op_group(i)] = $realtime;
      group_ok_seen[op_group(i)] = 1;
      if (!okay) report_error($sformatf("%s: raced transfer did not get OKAY", op_text(i)));
    end
    data_active = 0;
    if (okay && !op_write(i)) begin
      logic [31:0] masked = sampled_hrdata & op_mask(i);
      case (op_check(i))
        CHECK_EXACT:
          if (masked !== (op_v0(i) & op_mask(i)))
            report_error($sformatf("%s: read %h, expected %h", op_text(i), sampled_hrdata, op_v0(i)));
        CHECK_ONE_OF:
          if (masked !== (op_v0(i) & op_mask(i)) && masked !== (op_v1(i) & op_mask(i)))
            report_error($sformatf("%s: read %h, expected %h or %h", op_text(i), sampled_hrdata, op_v0(i),
                                   op_v1(i)));
        CHECK_POLL: begin
          if (masked === (op_v0(i) & op_mask(i))) poll_matched = 1;
        end
        default: ;
      endcase
    end
    if (op_check(i) == CHECK_POLL) begin
      poll_tries++;
      if (poll_matched) begin
        poll_active = 0;
        op_done(i);
      end else if (poll_tries >= op_tries(i)) begin
        report_error($sformatf("%s: still not %h after %0d reads (last %h)", op_text(i), op_v0(i), poll_tries,
                               sampled_hrdata));
        poll_active = 0;
        op_done(i);
      end
    end else begin
      op_done(i);
    end
  endtask

  task automatic op_done(int i);
    op_finished[i] = 1;
    ops_done++;
    transfers_done++;
  endtask

  task automatic bus_step(int tick);
    bit low = (hresetn == 1'b0);
    bit our_data_cycle = data_active;

    // Response checks on the values of the cycle that ends at this tick
    if (bus_armed) begin
      if (previous_low) begin
        if (sampled_hreadyout !== 1'b1 || sampled_hresp !== 1'b0 || sampled_hrdata !== 32'h0)
          report_error($sformatf("during hresetn: hreadyout %b hresp %b hrdata %h, expected 1, 0, 0",
                                 sampled_hreadyout, sampled_hresp, sampled_hrdata));
      end else if (!our_data_cycle) begin
        if (sampled_hreadyout !== 1'b1 || sampled_hresp !== 1'b0 || sampled_hrdata !== 32'h0)
          report_error($sformatf("no transfer: hreadyout %b hresp %b hrdata %h, expected 1, 0, 0",
                                 sampled_hreadyout, sampled_hresp, sampled_hrdata));
      end else if (!data_idle && !data_ignore) begin
        bit last_okay_read = sampled_hreadyout === 1'b1 && sampled_hresp === 1'b0 && !op_write(data_op);
        if (sampled_hrdata !== 32'h0 && !last_okay_read)
          report_error($sformatf("%s: hrdata %h outside the last cycle of an OKAY read", op_text(data_op),
                                 sampled_hrdata));
        if (^{sampled_hreadyout, sampled_hresp} === 1'bx)
          report_error($sformatf("%s: hreadyout or hresp unknown", op_text(data_op)));
      end
    end

    // Data phase
    if (data_active && !previous_low) begin
      if (sampled_hreadyout === 1'b1) begin
        if (sampled_hresp === 1'b1 && !data_error_first)
          report_error($sformatf("%s: ERROR without its first cycle", op_text(data_op)));
        if (sampled_hresp === 1'b0 && data_error_first)
          report_error($sformatf("%s: second cycle of ERROR with hresp low", op_text(data_op)));
        complete_data_phase(tick);
      end else begin
        if (sampled_hresp === 1'b1) begin
          if (data_error_first)
            report_error($sformatf("%s: hreadyout low in the second cycle of ERROR", op_text(data_op)));
          data_error_first = 1;
        end else begin
          data_waits++;
          if (data_error_first)
            report_error($sformatf("%s: hresp fell after the first cycle of ERROR", op_text(data_op)));
        end
        if (data_waits > 64) begin
          report_error($sformatf("%s: more than 64 wait states", op_text(data_op)));
          data_active = 0;
          op_done(data_op);
        end
      end
    end
    if (other_active && !low) begin
      if (other_ready) other_active = 0;
    end

    // Reset cuts the bus
    if (low) begin
      if (data_active) begin
        if (!op_abandon(data_op))
          report_error($sformatf("%s: cut by hresetn", op_text(data_op)));
        else if (!data_ignore && !data_idle) op_done(data_op);
        data_active = 0;
      end
      if (poll_active && !address_active) begin
        poll_active = 0;
        report_error($sformatf("%s: poll cut by hresetn", op_text(poll_op)));
        op_done(poll_op);
      end
      if (address_active && op_abandon(address_op)) begin
        address_active = 0;
        op_done(address_op);
      end
      other_active = 0;
      bus_armed = 1;
    end else if (address_active && sampled_hready === 1'b1) begin
      // Address phase taken at this tick
      int i = address_op;
      address_active = 0;
      if (op_kind(i) == 1) begin
        other_active = 1;
        other_left = op_waits(i);
        op_done(i);
      end else begin
        if (data_active)
          report_error($sformatf("%s: address phase taken while a data phase is open", op_text(i)));
        data_active = 1;
        data_op = i;
        data_idle = op_htrans(i) != 2'b10 && op_htrans(i) != 2'b11;
        data_ignore = op_finished[i];
        data_waits = 0;
        data_error_first = 0;
        data_start_edge = tick;
        if (op_exact(i) && tick != op_start(i) && !(op_check(i) == CHECK_POLL && poll_issued > 1))
          report_error($sformatf("%s: address phase at hclk %0d, the schedule needs hclk %0d", op_text(i), tick,
                                 op_start(i)));
        if (op_group(i) != 0 && !group_addr_seen[op_group(i)]) begin
          group_addr_time[op_group(i)] = $realtime;
          group_addr_seen[op_group(i)] = 1;
        end
      end
    end

    // Next address phase
    if (!address_active) begin
      bit next_low = next_hresetn(tick + 1) == 1'b0;
      if (poll_active) begin
        if ((op_burst(poll_op) || !data_active) && poll_issued < op_tries(poll_op) && !next_low) begin
          address_active = 1;
          address_op = poll_op;
          poll_issued++;
        end
      end else if (op_next < n_ops && !poll_active) begin
        int i = op_next;
        bit ready = op_start(i) <= tick + 1 && (op_pipelined(i) || !data_active && !other_active)
                    && (!next_low || op_abandon(i));
        if (op_kind(i) == 1 && other_active) ready = 0;
        if (ready) begin
          address_active = 1;
          address_op = i;
          op_next++;
          if (op_check(i) == CHECK_POLL) begin
            poll_active = 1;
            poll_op = i;
            poll_tries = 0;
            poll_issued = 1;
            poll_matched = 0;
          end
        end else if (op_start(i) + 4000 < tick) begin
          report_error($sformatf("%s: could not start for 4000 hclk cycles", op_text(i)));
          op_next++;
          ops_done++;
        end
      end
    end
    previous_low = low;
  endtask

  function automatic logic next_hresetn(int tick);
    for (int i = 0; i < n_hrst; i++) begin
      int from = int'(hrst_mem[i][31:8]);
      if (tick >= from && tick < from + int'(hrst_mem[i][7:0])) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic drive_bus(int tick);
    logic [31:0] noise = bus_word();
    hresetn = next_hresetn(tick);
    if (address_active) begin
      int i = address_op;
      hsel = op_kind(i) == 0;
      htrans = op_htrans(i);
      haddr = op_address(i);
      hwrite = op_write(i);
      hsize = op_size(i);
    end else if (hresetn == 1'b0 && junk[1]) begin
      hsel = noise[0];
      htrans = noise[2:1];
      haddr = noise[14:3];
      hwrite = noise[15];
      hsize = noise[18:16];
    end else begin
      hsel = 1'b0;
      htrans = junk[1] ? noise[2:1] : 2'b00;
      haddr = junk[1] ? noise[14:3] : 12'h000;
      hwrite = junk[1] ? noise[15] : 1'b0;
      hsize = junk[1] ? noise[18:16] : 3'd0;
    end
    if (data_active && !data_idle && op_write(data_op)) hwdata = op_wdata(data_op);
    else hwdata = junk[1] ? bus_word() : 32'h0;
    if (other_active) begin
      other_owner = 1;
      other_ready = other_left == 0;
      if (other_left > 0) other_left--;
    end else begin
      other_owner = 0;
      other_ready = 1;
    end
  endtask

  initial begin : bus_process
    #0.0005;
    wait (end_edge != 0);
    drive_bus(0);
    for (int tick = 0; ; tick++) begin
      #(hclk_time(tick) - 0.1 - $realtime);
      sampled_hreadyout = hreadyout;
      sampled_hresp = hresp;
      sampled_hrdata = hrdata;
      sampled_hready = hready;
      @(posedge hclk);
      hclk_edge = tick;
      bus_step(tick);
      #1.0;
      drive_bus(tick + 1);
    end
  end

endmodule
