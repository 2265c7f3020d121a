`timescale 1ns / 1ps

// Top-level testbench of evpn_engine, checked against evpn_ref_model
module evpn_engine_tb;

  import evpn_ref_model::*;

  // Register map
  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrCtrl = 12'h004;
  localparam logic [11:0] AddrStatus = 12'h008;
  localparam logic [11:0] AddrAgeInterval = 12'h00C;
  localparam logic [11:0] AddrCmd = 12'h010;
  localparam logic [11:0] AddrCmdStatus = 12'h014;
  localparam logic [11:0] AddrData0 = 12'h020;
  localparam logic [11:0] AddrData1Word = 12'h024;
  localparam logic [11:0] AddrData3Word = 12'h02C;
  localparam logic [11:0] AddrResult0 = 12'h030;
  localparam logic [11:0] AddrCntLearn = 12'h040;
  localparam logic [11:0] AddrCntQueueDrop = 12'h044;
  localparam logic [11:0] AddrCntBucketFull = 12'h048;
  localparam logic [11:0] AddrCntCorrected = 12'h04C;
  localparam logic [11:0] AddrCntUncorrectable = 12'h050;
  localparam logic [11:0] AddrCntNoticeLost = 12'h054;
  localparam logic [11:0] AddrErrLog = 12'h058;
  localparam logic [11:0] AddrSensorCtrl = 12'h060;
  localparam logic [11:0] AddrSensorStatus = 12'h064;

  localparam logic [31:0] IdValue = {16'h4556, 8'h01, 4'(ArpWays), 4'(MacWays)};
  localparam int ClearEnd = 2052;
  localparam int NormalFrom = 2069;

  // Clocks, resets and ports
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic sensor_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic sensor_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic mac_req_valid = 1'b0;
  logic [23:0] mac_req_vni = '0;
  logic [47:0] mac_req_mac = '0;
  logic mac_req_src = 1'b0;
  logic [12:0] mac_req_tep = '0;
  logic arp_req_valid = 1'b0;
  logic [23:0] arp_req_vni = '0;
  logic [31:0] arp_req_ip = '0;
  logic mac_rsp_valid;
  logic mac_rsp_hit;
  logic mac_rsp_remote;
  logic [12:0] mac_rsp_dest;
  logic mac_rsp_err;
  logic arp_rsp_valid;
  logic arp_rsp_hit;
  logic [47:0] arp_rsp_mac;
  logic arp_rsp_err;

  logic axi_awvalid = 1'b0;
  logic [11:0] axi_awaddr = '0;
  logic axi_awready;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_wready;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_bready = 1'b0;
  logic axi_arvalid = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic axi_arready;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rready = 1'b0;

  logic ntf_valid;
  logic [95:0] ntf_data;
  logic ntf_ready = 1'b0;
  logic sensor_trip;

  evpn_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .sensor_clk    (sensor_clk),
    .sensor_rst_n  (sensor_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mac_req_valid (mac_req_valid),
    .mac_req_vni   (mac_req_vni),
    .mac_req_mac   (mac_req_mac),
    .mac_req_src   (mac_req_src),
    .mac_req_tep   (mac_req_tep),
    .arp_req_valid (arp_req_valid),
    .arp_req_vni   (arp_req_vni),
    .arp_req_ip    (arp_req_ip),
    .mac_rsp_valid (mac_rsp_valid),
    .mac_rsp_hit   (mac_rsp_hit),
    .mac_rsp_remote(mac_rsp_remote),
    .mac_rsp_dest  (mac_rsp_dest),
    .mac_rsp_err   (mac_rsp_err),
    .arp_rsp_valid (arp_rsp_valid),
    .arp_rsp_hit   (arp_rsp_hit),
    .arp_rsp_mac   (arp_rsp_mac),
    .arp_rsp_err   (arp_rsp_err),
    .axi_awvalid   (axi_awvalid),
    .axi_awaddr    (axi_awaddr),
    .axi_awready   (axi_awready),
    .axi_wvalid    (axi_wvalid),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wready    (axi_wready),
    .axi_bvalid    (axi_bvalid),
    .axi_bresp     (axi_bresp),
    .axi_bready    (axi_bready),
    .axi_arvalid   (axi_arvalid),
    .axi_araddr    (axi_araddr),
    .axi_arready   (axi_arready),
    .axi_rvalid    (axi_rvalid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rready    (axi_rready),
    .ntf_ready     (ntf_ready),
    .ntf_valid     (ntf_valid),
    .ntf_data      (ntf_data),
    .sensor_trip   (sensor_trip)
  );

  // Models
  table_model mac_model;
  table_model arp_model;
  int arp_certain = 0;
  bit learn_enabled = 1;

  // Clock generation, in one process so that clk and axi_clk rise in the same time step
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // The sensor clock runs at 20 ns with a phase that no clk edge shares.
  initial begin
    #7.3;
    forever begin
      sensor_clk = ~sensor_clk;
      #10.0;
    end
  end

  // Edge counts
  longint edge_count = 0;
  longint axi_edge_count = 0;
  longint sensor_edge_count = 0;
  longint core_fall_edge = -100000;
  longint core_rise_edge = 0;
  longint axi_fall_edge = -100000;
  longint axi_rise_edge = 0;
  longint sensor_fall_edge = -100000;
  longint sensor_rise_edge = 0;
  event tick;

  always @(posedge sensor_clk) begin
    sensor_edge_count++;
  end

  always @(posedge axi_clk) begin
    axi_edge_count++;
  end

  // Request stimulus
  typedef struct packed {
    logic valid;
    logic [23:0] vni;
    logic [47:0] mac;
    logic src;
    logic [12:0] tep;
  } request_t;

  typedef struct {
    request_t request;
    longint edge_index;
    int lower;
    bit learn_active;
  } expect_t;

  request_t mac_script [$];
  request_t arp_script [$];
  expect_t mac_expect [$];
  expect_t arp_expect [$];

  // Background traffic settings
  localparam int ModeOff = 0;
  localparam int ModePool = 1;
  localparam int ModeWorkload = 2;
  localparam int ModeFresh = 3;
  int mac_mode = ModeOff;
  int arp_mode = ModeOff;
  int mac_load = 7;
  int arp_load = 7;
  int mac_pool_percent = 70;
  int arp_pool_percent = 60;
  request_t mac_pool [$];
  request_t arp_pool [$];
  bit src_paused = 0;
  request_t stream_request;
  int stream_period = 0;
  longint stream_last = 0;
  int ntf_ready_percent = 100;
  bit ntf_hold = 0;
  int ntf_wait_max = 0;
  int ntf_wait_left = -1;

  // Workload population
  typedef struct {
    key_t key;
    logic [12:0] tep;
  } host_t;

  host_t hosts [$];
  key_t static_keys [$];
  key_t local_keys [$];
  key_t arp_keys [$];
  longint last_new_host = 0;
  longint last_move = 0;
  int new_host_gap = 64;
  longint traffic_end = 64'h0FFF_FFFF_FFFF_FFFF;
  bit monitor_on = 0;
  bit trace_notices = 0;
  bit trace_answers = 0;
  int move_gap = 256;

  // Results
  int latency_max = 0;
  longint mac_answers = 0;
  longint arp_answers = 0;
  longint notices_taken = 0;
  longint window_start = -1;
  longint window_end = -1;
  longint window_mac = 0;
  longint window_arp = 0;
  int discarded_lookups = 0;
  answer_t mac_seen [key_t];

  // Notice port state
  bit offer_applied = 0;
  bit previous_valid = 0;
  bit previous_ready = 0;
  logic [95:0] previous_data = '0;

  // Keys
  bit used_keys [key_t];

  function automatic key_t random_mac_key();
    logic [23:0] vni = 24'h010000 + 24'($urandom_range(0, 15));
    logic [47:0] mac = {16'($urandom()), 32'($urandom())};
    return mac_key(vni, mac);
  endfunction

  function automatic key_t fresh_mac_key();
    key_t key;
    do begin
      key = random_mac_key();
    end while (used_keys.exists(key));
    used_keys[key] = 1;
    return key;
  endfunction

  function automatic key_t fresh_mac_key_at(int way, int bucket);
    key_t key;
    do begin
      key = random_mac_key();
    end while (used_keys.exists(key) || mac_bucket(way, key) != bucket);
    used_keys[key] = 1;
    return key;
  endfunction

  function automatic key_t fresh_arp_key();
    key_t key;
    do begin
      key = arp_key(24'h010000 + 24'($urandom_range(0, 15)), 32'($urandom()));
    end while (used_keys.exists(key));
    used_keys[key] = 1;
    return key;
  endfunction

  function automatic key_t fresh_arp_key_at(int way, int bucket);
    key_t key;
    do begin
      key = arp_key(24'h010000 + 24'($urandom_range(0, 15)), 32'($urandom()));
    end while (used_keys.exists(key) || arp_bucket(way, key) != bucket);
    used_keys[key] = 1;
    return key;
  endfunction

  function automatic request_t mac_request(key_t key, bit src, logic [12:0] tep);
    request_t request;
    request.valid = 1;
    request.vni = key[71:48];
    request.mac = key[47:0];
    request.src = src;
    request.tep = tep;
    return request;
  endfunction

  function automatic request_t arp_request(key_t key);
    request_t request;
    request.valid = 1;
    request.vni = key[55:32];
    request.mac = {16'h0000, key[31:0]};
    request.src = 0;
    request.tep = '0;
    return request;
  endfunction

  function automatic request_t idle_request();
    request_t request = '0;
    return request;
  endfunction

  function automatic logic [12:0] random_tep();
    return 13'($urandom_range(1, 8191));
  endfunction

  // Sender rule: no request is sampled before edge 5 after rst_n rises
  function automatic bit core_may_send(longint sample_edge);
    return rst_n && (sample_edge >= core_rise_edge + 5);
  endfunction

  // Source flags are held back where the table clear may or may not still run
  function automatic bit src_allowed(longint sample_edge);
    longint offset = sample_edge - core_rise_edge;
    return !src_paused && !(offset >= ClearEnd - 16 && offset < NormalFrom + 8);
  endfunction

  // Workload MAC traffic
  function automatic request_t workload_mac(longint sample_edge);
    int choice = $urandom_range(0, 99);
    bit src_ok = src_allowed(sample_edge) && (sample_edge - core_rise_edge >= NormalFrom + 8);
    if (choice < 5 && src_ok && sample_edge - last_new_host >= new_host_gap) begin
      host_t host;
      host.key = fresh_mac_key();
      host.tep = random_tep();
      hosts.push_back(host);
      last_new_host = sample_edge;
      return mac_request(host.key, 1, host.tep);
    end
    if (choice < 8 && src_ok && hosts.size() > 0 && sample_edge - last_move >= move_gap) begin
      int index = $urandom_range(0, hosts.size() - 1);
      hosts[index].tep = random_tep();
      last_move = sample_edge;
      return mac_request(hosts[index].key, 1, hosts[index].tep);
    end
    if (choice < 10 && src_ok && local_keys.size() > 0 && sample_edge - last_move >= move_gap) begin
      host_t host;
      int index = $urandom_range(0, local_keys.size() - 1);
      host.key = local_keys[index];
      host.tep = random_tep();
      local_keys.delete(index);
      hosts.push_back(host);
      last_move = sample_edge;
      return mac_request(host.key, 1, host.tep);
    end
    if (choice < 45 && hosts.size() > 0) begin
      int index = $urandom_range(0, hosts.size() - 1);
      return mac_request(hosts[index].key, src_ok, hosts[index].tep);
    end
    if (choice < 65 && hosts.size() > 0) begin
      int index = $urandom_range(0, hosts.size() - 1);
      return mac_request(hosts[index].key, 0, random_tep());
    end
    if (choice < 75 && static_keys.size() > 0) begin
      int index = $urandom_range(0, static_keys.size() - 1);
      return mac_request(static_keys[index], src_ok, random_tep());
    end
    if (choice < 78 && local_keys.size() > 0) begin
      int index = $urandom_range(0, local_keys.size() - 1);
      return mac_request(local_keys[index], 0, random_tep());
    end
    return mac_request(random_mac_key(), 0, random_tep());
  endfunction

  function automatic request_t background_mac(longint sample_edge);
    int slot = int'(sample_edge % 8);
    if (mac_mode == ModeOff || !core_may_send(sample_edge) || slot >= mac_load || sample_edge >= traffic_end) begin
      return idle_request();
    end
    if (stream_period > 0 && sample_edge - stream_last >= stream_period) begin
      stream_last = sample_edge;
      return stream_request;
    end
    if (mac_mode == ModeWorkload) begin
      return workload_mac(sample_edge);
    end
    if (mac_mode == ModeFresh) begin
      return mac_request(fresh_mac_key(), src_allowed(sample_edge), random_tep());
    end
    if (mac_pool.size() > 0 && $urandom_range(0, 99) < mac_pool_percent) begin
      request_t request = mac_pool[$urandom_range(0, mac_pool.size() - 1)];
      if (!src_allowed(sample_edge)) begin
        request.src = 0;
      end
      return request;
    end
    return mac_request(random_mac_key(), 0, random_tep());
  endfunction

  function automatic request_t background_arp(longint sample_edge);
    int slot = int'((sample_edge + 4) % 8);
    if (arp_mode == ModeOff || !core_may_send(sample_edge) || slot >= arp_load || sample_edge >= traffic_end) begin
      return idle_request();
    end
    if (arp_mode == ModeWorkload && arp_keys.size() > 0 && $urandom_range(0, 99) < arp_pool_percent) begin
      return arp_request(arp_keys[$urandom_range(0, arp_keys.size() - 1)]);
    end
    if (arp_mode == ModePool && arp_pool.size() > 0 && $urandom_range(0, 99) < arp_pool_percent) begin
      return arp_pool[$urandom_range(0, arp_pool.size() - 1)];
    end
    return arp_request(arp_key(24'h010000 + 24'($urandom_range(0, 15)), 32'($urandom())));
  endfunction

  // Scripted requests, counted so that the bench can see that each one went out
  longint script_pushed = 0;
  longint script_driven = 0;

  function automatic void push_mac_script(request_t request);
    mac_script.push_back(request);
    script_pushed += request.valid;
  endfunction

  function automatic void push_arp_script(request_t request);
    arp_script.push_back(request);
    script_pushed += request.valid;
  endfunction

  // A receiver that is ready while the port is idle and lets each new notice wait 1 to ntf_wait_max cycles
  function automatic bit patient_ready();
    if (ntf_valid !== 1'b1) begin
      ntf_wait_left = -1;
      return !ntf_hold;
    end
    if (ntf_wait_left < 0) begin
      ntf_wait_left = $urandom_range(1, ntf_wait_max);
    end
    if (ntf_wait_left > 0) begin
      ntf_wait_left--;
      return 0;
    end
    if (ntf_hold) begin
      return 0;
    end
    ntf_wait_left = -1;
    return 1;
  endfunction

  // Drive at the falling clk edge, sample a quarter period later
  function automatic request_t next_mac(longint sample_edge);
    request_t request;
    if (mac_script.size() > 0) begin
      request = mac_script[0];
      mac_script.delete(0);
      script_driven += request.valid;
    end else begin
      request = background_mac(sample_edge);
    end
    return request;
  endfunction

  function automatic request_t next_arp(longint sample_edge);
    request_t request;
    if (arp_script.size() > 0) begin
      request = arp_script[0];
      arp_script.delete(0);
      script_driven += request.valid;
    end else begin
      request = background_arp(sample_edge);
    end
    return request;
  endfunction

  always @(negedge clk) begin
    request_t mac_next;
    request_t arp_next;
    longint sample_edge;
    sample_edge = edge_count + 1;
    mac_next = next_mac(sample_edge);
    arp_next = next_arp(sample_edge);
    mac_req_valid = mac_next.valid;
    mac_req_vni = mac_next.vni;
    mac_req_mac = mac_next.mac;
    mac_req_src = mac_next.src;
    mac_req_tep = mac_next.tep;
    arp_req_valid = arp_next.valid;
    arp_req_vni = arp_next.vni;
    arp_req_ip = arp_next.mac[31:0];
    if (ntf_wait_max > 0) begin
      ntf_ready = patient_ready();
    end else begin
      ntf_ready = !ntf_hold && ($urandom_range(0, 99) < ntf_ready_percent);
    end
    #(period_ns / 4.0);
    sample_answers();
    sample_notices();
    -> tick;
  end

  // Requests are classified at the edge that samples them
  always @(posedge clk) begin
    expect_t entry;
    edge_count++;
    entry.edge_index = edge_count;
    if (rst_n && edge_count >= core_rise_edge + 5) begin
      if (mac_req_valid) begin
        entry.request = {mac_req_valid, mac_req_vni, mac_req_mac, mac_req_src, mac_req_tep};
        entry.lower = mac_model.applied();
        entry.learn_active = mac_req_src && learn_enabled && (edge_count - core_rise_edge >= NormalFrom);
        mac_expect.push_back(entry);
      end
      if (arp_req_valid) begin
        entry.request = {arp_req_valid, arp_req_vni, 16'h0000, arp_req_ip, 1'b0, 13'h0000};
        entry.lower = arp_certain;
        entry.learn_active = 0;
        arp_expect.push_back(entry);
      end
    end
  end

  // Answers: the one visible after edge c belongs to the request sampled at edge c-7
  function automatic void sample_answers();
    longint due = edge_count - 7;
    if (!monitor_on) begin
      return;
    end
    check_answer(1, due, mac_rsp_valid, {mac_rsp_hit, mac_rsp_remote, mac_rsp_dest, 48'h0, mac_rsp_err});
    check_answer(0, due, arp_rsp_valid, {arp_rsp_hit, 1'b0, 13'h0000, arp_rsp_mac, arp_rsp_err});
  endfunction

  function automatic void check_answer(bit is_mac, longint due, logic valid, answer_t seen);
    expect_t entry;
    bit have = 0;
    string name = is_mac ? "MAC" : "ARP";
    if (is_mac) begin
      while (mac_expect.size() > 0 && mac_expect[0].edge_index < due) begin
        report_error($sformatf("%s request sampled at edge %0d got no answer", name, mac_expect[0].edge_index));
        void'(mac_expect.pop_front());
      end
      if (mac_expect.size() > 0 && mac_expect[0].edge_index == due) begin
        entry = mac_expect.pop_front();
        have = 1;
      end
    end else begin
      while (arp_expect.size() > 0 && arp_expect[0].edge_index < due) begin
        report_error($sformatf("%s request sampled at edge %0d got no answer", name, arp_expect[0].edge_index));
        void'(arp_expect.pop_front());
      end
      if (arp_expect.size() > 0 && arp_expect[0].edge_index == due) begin
        entry = arp_expect.pop_front();
        have = 1;
      end
    end
    if (valid !== 1'b1 && valid !== 1'b0) begin
      report_error($sformatf("%s answer valid is unknown after edge %0d", name, edge_count));
      return;
    end
    if (!have) begin
      if (valid) begin
        report_error($sformatf("%s answer after edge %0d with no request sampled at edge %0d", name, edge_count,
                               due));
      end
      return;
    end
    if (!valid) begin
      report_error($sformatf("%s request sampled at edge %0d got no answer at edge %0d", name, due, due + 8));
      return;
    end
    if (edge_count + 1 - entry.edge_index > latency_max) begin
      latency_max = int'(edge_count + 1 - entry.edge_index);
    end
    if (^seen === 1'bx) begin
      report_error($sformatf("%s answer at edge %0d has unknown bits", name, due + 8));
      return;
    end
    if (trace_answers) begin
      $display("edge %0d %s request %h src %0b tep %0d answer %h", entry.edge_index, name, entry.request[86:14],
               entry.request[13], entry.request[12:0], seen);
    end
    if (is_mac) begin
      mac_answers++;
      mac_seen[mac_key(entry.request.vni, entry.request.mac)] = seen;
    end else begin
      arp_answers++;
    end
    if (window_start >= 0 && entry.edge_index >= window_start &&
        (window_end < 0 || entry.edge_index < window_end)) begin
      if (is_mac) begin
        window_mac++;
      end else begin
        window_arp++;
      end
    end
    begin
      observation_t observation;
      observation.key = is_mac ? mac_key(entry.request.vni, entry.request.mac)
                               : arp_key(entry.request.vni, entry.request.mac[31:0]);
      observation.seen = seen;
      observation.lower = entry.lower;
      observation.cycle = entry.edge_index;
      observation.learn_active = entry.learn_active;
      observation.tep = entry.request.tep;
      if (is_mac) begin
        mac_model.observe(observation);
      end else begin
        arp_model.observe(observation);
      end
    end
  endfunction

  // Notices: applied to the model when first offered, counted when taken
  logic [95:0] offered_notices [$];
  longint offered_edges [$];

  function automatic bit notice_quiet();
    if (!rst_n) begin
      return edge_count >= core_fall_edge + 3;
    end
    return edge_count <= core_rise_edge + ClearEnd;
  endfunction

  function automatic void sample_notices();
    if (!monitor_on) begin
      return;
    end
    if (ntf_valid !== 1'b0 && ntf_valid !== 1'b1) begin
      report_error($sformatf("ntf_valid is unknown after edge %0d", edge_count));
      return;
    end
    if (previous_valid && !previous_ready && !notice_quiet()) begin
      if (!ntf_valid || ntf_data !== previous_data) begin
        report_error($sformatf("notice withdrawn or changed before it was taken, after edge %0d", edge_count));
      end
    end
    if (ntf_valid && notice_quiet()) begin
      report_error($sformatf("ntf_valid high after edge %0d, in the core reset or the table clear", edge_count));
    end
    if (ntf_valid) begin
      if (^ntf_data === 1'bx) begin
        report_error($sformatf("notice after edge %0d has unknown bits", edge_count));
      end else if (!offer_applied) begin
        if (trace_notices) begin
          $display("edge %0d notice %s", edge_count + 1, notice_text(ntf_data));
        end
        mac_model.apply_notice(ntf_data, edge_count + 1);
        offered_notices.push_back(ntf_data);
        offered_edges.push_back(edge_count + 1);
        offer_applied = 1;
      end
      if (ntf_ready) begin
        notices_taken++;
        offer_applied = 0;
      end
    end
    previous_valid = ntf_valid;
    previous_ready = ntf_ready;
    previous_data = ntf_data;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  // AXI master: inputs change half a clk period after a rising axi_clk edge and outputs are sampled one clk
  // period later, just before the next rising edge.
  longint write_accept_edge = 0;
  longint write_accept_axi_edge = 0;
  event cmd_accepted;
  int axi_timeout = 64;

  task automatic axi_to_drive();
    @(posedge axi_clk);
    #(period_ns * 0.5);
  endtask


  task automatic axi_write_cycles(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  output logic [1:0] response, output bit completed, input bit immediate);
    bit address_taken = 0;
    bit data_taken = 0;
    int waited = 0;
    completed = 0;
    response = 2'b11;
    if (!immediate) begin
      axi_to_drive();
    end
    if (!axi_rst_n) begin
        return;
    end
    axi_awvalid = 1;
    axi_awaddr = address;
    axi_wvalid = 1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_bready = 1;
    forever begin
      bit address_now;
      bit data_now;
      bit response_now;
      #(period_ns);
      address_now = axi_awvalid && axi_awready;
      data_now = axi_wvalid && axi_wready;
      response_now = axi_bready && axi_bvalid;
      if (response_now && !(address_taken && data_taken)) begin
        report_error($sformatf("axi_bvalid before the write to %h was accepted", address));
      end
      if (data_now) begin
        write_accept_edge = edge_count + 1;
        write_accept_axi_edge = axi_edge_count + 1;
      end
      if (data_now && address == AddrCmd) begin
        -> cmd_accepted;
      end
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        break;
      end
      address_taken |= address_now;
      data_taken |= data_now;
      if (response_now && address_taken && data_taken) begin
        response = axi_bresp;
        completed = 1;
      end
      #(period_ns * 0.5);
      if (!axi_rst_n) begin
        break;
      end
      if (address_taken) begin
        axi_awvalid = 0;
      end
      if (data_taken) begin
        axi_wvalid = 0;
      end
      if (completed) begin
        break;
      end
      waited++;
      if (waited > axi_timeout) begin
        report_error($sformatf("AXI write to %h not completed in %0d cycles", address, axi_timeout));
        break;
      end
    end
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_bready = 0;
  endtask

  longint read_accept_edge = 0;

  task automatic axi_read_cycles(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                                 output bit completed, input bit immediate);
    bit address_taken = 0;
    int waited = 0;
    int since_address = 0;
    completed = 0;
    response = 2'b11;
    data = '0;
    if (!immediate) begin
      axi_to_drive();
    end
    if (!axi_rst_n) begin
        return;
    end
    axi_arvalid = 1;
    axi_araddr = address;
    axi_rready = 1;
    forever begin
      bit address_now;
      bit data_now;
      #(period_ns);
      address_now = axi_arvalid && axi_arready;
      data_now = axi_rready && axi_rvalid;
      if (address_now) begin
        read_accept_edge = axi_edge_count + 1;
      end
      if (data_now && !address_taken) begin
        report_error($sformatf("axi_rvalid before the read of %h was accepted", address));
      end
      if (data_now) begin
        data = axi_rdata;
        response = axi_rresp;
      end
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        break;
      end
      if (address_taken) begin
        since_address++;
      end
      if (data_now && address_taken) begin
        completed = 1;
        // The data register loads at the edge after the address is accepted, so the master takes the data at
        // the second edge.
        if (since_address != 2) begin
          report_error($sformatf("read data of %h came %0d axi_clk cycles after the address", address,
                                 since_address));
        end
      end
      address_taken |= address_now;
      #(period_ns * 0.5);
      if (!axi_rst_n) begin
        break;
      end
      if (address_taken) begin
        axi_arvalid = 0;
      end
      if (completed) begin
        break;
      end
      waited++;
      if (waited > axi_timeout) begin
        report_error($sformatf("AXI read of %h not completed in %0d cycles", address, axi_timeout));
        break;
      end
    end
    axi_arvalid = 0;
    axi_rready = 0;
  endtask

  // One process runs every AXI transfer, so that the transfer code exists once; callers queue a job and wait.
  class axi_job;
    int kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    bit immediate;
    logic [31:0] read_data;
    logic [1:0] response;
    bit completed;
    longint ticket;
  endclass

  axi_job axi_jobs [$];
  longint axi_tickets = 0;
  logic [31:0] data_shadow [4];
  bit data_known [4] = '{0, 0, 0, 0};
  longint axi_finished = 0;
  event axi_posted;
  event axi_done;

  initial begin
    forever begin
      axi_job job;
      if (axi_jobs.size() == 0) begin
        @(axi_posted);
      end
      if (axi_jobs.size() > 0) begin
        job = axi_jobs.pop_front();
        case (job.kind)
          0: axi_write_cycles(job.address, job.data, job.strobe, job.response, job.completed, job.immediate);
          1: axi_read_cycles(job.address, job.read_data, job.response, job.completed, job.immediate);
          default: begin
            read_write_cycles(job.address, job.data, job.read_data);
            job.completed = 1;
          end
        endcase
        axi_finished = job.ticket;
        -> axi_done;
      end
    end
  end

  task automatic axi_run(input axi_job job);
    axi_tickets++;
    job.ticket = axi_tickets;
    axi_jobs.push_back(job);
    -> axi_posted;
    while (axi_finished < job.ticket) begin
      @(axi_done);
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit completed, input bit immediate = 0);
    axi_job job = new;
    job.kind = 0;
    job.address = address;
    job.data = data;
    job.strobe = strobe;
    job.immediate = immediate;
    if (address >= AddrData0 && address <= AddrData3Word) begin
      data_known[address[3:2]] = 0;
    end
    axi_run(job);
    response = job.response;
    completed = job.completed;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed, input bit immediate = 0);
    axi_job job = new;
    job.kind = 1;
    job.address = address;
    job.immediate = immediate;
    axi_run(job);
    data = job.read_data;
    response = job.response;
    completed = job.completed;
  endtask

  task automatic read_write_same_cycle(input logic [11:0] address, input logic [31:0] value,
                                       output logic [31:0] read_value);
    axi_job job = new;
    job.kind = 2;
    job.address = address;
    job.data = value;
    axi_run(job);
    read_value = job.read_data;
  endtask




  // Aging interval, kept in the model as well

  // Learn enable, with source flags held back while the new value reaches the pipeline

  // Software commands
  function automatic logic [31:0] image_word(image_t image, int index);
    case (index)
      0: return image[31:0];
      1: return image[63:32];
      2: return image[95:64];
      default: return {11'h000, image[116:96]};
    endcase
  endfunction

  function automatic logic [31:0] command_word(sw_command command);
    return {command.check_flip, 5'h00, 11'(command.bucket), 3'(command.way), command.table_select, command.op};
  endfunction

  longint completion_edge = 0;
  logic [9:0] sensor_code = '0;
  bit sensor_trip_seen = 0;
  logic [31:0] last_completion = 32'h8;



  function automatic image_t mac_image(key_t key, bit is_static, bit remote, logic [12:0] dest,
                                       logic [1:0] age = 2'd0, bit valid = 1);
    return encode(mac_data(valid, is_static, age, remote, dest, key[71:48], key[47:0]));
  endfunction

  function automatic image_t arp_image(key_t key, logic [47:0] mac);
    return encode(arp_data(1, key[55:32], key[31:0], mac));
  endfunction

  // Waits until every MAC command has shown its notice

  // Reset control
  task automatic core_reset_assert();
    expect_t kept [$];
    @(tick);
    rst_n = 1'b0;
    core_fall_edge = edge_count;
    // Answers due up to edge 3 after the fall still come, later ones never.
    foreach (mac_expect[index]) begin
      if (mac_expect[index].edge_index + 8 <= core_fall_edge + 3) begin
        kept.push_back(mac_expect[index]);
      end
    end
    mac_expect = kept;
    kept.delete();
    foreach (arp_expect[index]) begin
      if (arp_expect[index].edge_index + 8 <= core_fall_edge + 3) begin
        kept.push_back(arp_expect[index]);
      end
    end
    arp_expect = kept;
  endtask

  // Release at a tick: the next rising edge is edge 1
  task automatic core_reset_release();
    int dropped;
    // The reset threw away the notices still in the FIFO. Lookups of the last cycles before it may have seen
    // those writes, so they stay unexplained and are set aside; older ones must be explained.
    dropped = mac_model.discard_pending(core_fall_edge - 32);
    discarded_lookups += dropped;
    if (arp_model.unresolved() > 0) begin
      arp_model.report_unresolved(4);
    end
    if (mac_model.unresolved() > 0) begin
      mac_model.report_unresolved(4);
    end
    mac_model.clear_all();
    arp_model.clear_all();
    arp_certain = 0;
    offer_applied = 0;
    rst_n = 1'b1;
    core_rise_edge = edge_count;
    monitor_on = 1;
    last_completion = 32'h8;
  endtask


  task automatic axi_reset_assert();
    @(posedge axi_clk);
    #(period_ns * 0.3);
    axi_rst_n = 1'b0;
    axi_fall_edge = axi_edge_count;
    mac_model.timer.clear();
    data_known = '{0, 0, 0, 0};
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
  endtask

  task automatic axi_reset_release();
    @(posedge axi_clk);
    #(period_ns * 0.3);
    axi_rst_n = 1'b1;
    axi_rise_edge = axi_edge_count;
    learn_enabled = 1;
    if (rst_n) begin
      last_completion = 32'h0;
    end
  endtask

  // No AXI handshake from edge 3 after the fall to edge 4 after the rise
  function automatic bit axi_quiet(longint coming);
    if (!axi_rst_n) begin
      return coming >= axi_fall_edge + 3;
    end
    return coming < axi_rise_edge + 5;
  endfunction

  always @(posedge axi_clk) begin
    #(period_ns * 1.5);
    if (monitor_on && axi_quiet(axi_edge_count + 1)) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 ||
          axi_rvalid !== 1'b0) begin
        report_error($sformatf("AXI handshake signal not low before axi_clk edge %0d, in the AXI reset",
                               axi_edge_count + 1 - axi_rise_edge));
      end
    end
  end

  // Start of every run
  task automatic start_up();
    logic [31:0] data;
    mac_model = new("MAC", 1, MacWays);
    arp_model = new("ARP", 0, ArpWays);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    sensor_rst_n = 1'b0;
    wait_cycles(10);
    @(posedge sensor_clk);
    #3.1;
    sensor_rst_n = 1'b1;
    sensor_rise_edge = sensor_edge_count;
    axi_reset_release();
    wait_cycles(24);
    core_reset_release();
    wait_cycles(12);
    expect_register(AddrId, IdValue, "ID");
    expect_register(AddrCtrl, 32'h1, "CTRL reset value");
    expect_register(AddrAgeInterval, 32'h0, "AGE_INTERVAL reset value");
    expect_register(AddrCmdStatus, 32'h8, "CMD_STATUS reset value");
    expect_register(AddrSensorCtrl, 32'h0, "SENSOR_CTRL reset value");
    for (int index = 0; index < 7; index++) begin
      expect_register(AddrCntLearn + 12'(4 * index), 32'h0, "counter reset value");
    end
    read_register(AddrStatus, data);
    if (data != 32'h1) begin
      report_error($sformatf("STATUS reads %h during the table clear", data));
    end
    wait_clear_end();
  endtask

  function automatic void add_mac_pool(key_t key, bit src, logic [12:0] tep);
    mac_pool.push_back(mac_request(key, src, tep));
  endfunction

  // Model self-check against the worked examples of the specification
  function automatic void check_examples();
    key_t key = mac_key(24'h012345, 48'h02005E102030);
    data_t data = mac_data(1, 0, 2'd0, 1, 13'h0A5, 24'h012345, 48'h02005E102030);
    data_t arp = arp_data(1, 24'h012345, 32'h0A010203, 48'h02005E0A0B0C);
    logic [95:0] notice = entry_notice(NoticeLearn, 2, data);
    if (mac_rows[0][0] != 72'h00E8BF64DBADD74BD0 || mac_rows[4][0] != 72'h6FFCC61F8814574B6A) begin
      report_error("model hash rows differ from the worked example");
    end
    if (mac_bucket(0, key) != 'h6FD || mac_bucket(1, key) != 'h0B8 || mac_bucket(2, key) != 'h31B ||
        mac_bucket(3, key) != 'h5F7 || mac_bucket(4, key) != 'h6DF) begin
      report_error("model MAC buckets differ from the worked example");
    end
    if (arp_bucket(0, arp_key(24'h012345, 32'h0A010203)) != 'h23A ||
        arp_bucket(1, arp_key(24'h012345, 32'h0A010203)) != 'h21E) begin
      report_error("model ARP buckets differ from the worked example");
    end
    if (data != 109'h0000000801784080C0048D1414B1 || hsiao_check_bits(data, 109) != 8'h49) begin
      report_error("model MAC entry differs from the worked example");
    end
    if (arp != 109'h000400BC1416181402040602468B || hsiao_check_bits(arp, 109) != 8'hC2) begin
      report_error("model ARP entry differs from the worked example");
    end
    if (notice != 96'h00400BC20406002468A0A591 || hsiao_check_bits({13'h0, notice}, 96) != 8'h6C) begin
      report_error("model notice differs from the worked example");
    end
  endfunction

  // Longer helpers live in a class, so that each exists once in the compiled bench
  class bench_helpers;
    task run_command(input sw_command command, output bit finished, output logic [31:0] status,
                     output image_t result, input bit check = 1, input bit quick = 0);
      table_model model = command.table_select ? arp_model : mac_model;
      logic [31:0] word;
      logic [1:0] response;
      bit completed;
      int polls = 0;
      finished = 0;
      status = '0;
      result = '0;
      // Words that DATA already holds are not written again.
      for (int index = 0; index < 4; index++) begin
        word = image_word(command.image, index);
        if (data_known[index] && data_shadow[index] == word) begin
          continue;
        end
        axi_write(AddrData0 + 12'(4 * index), word, 4'hF, response, completed);
        if (!completed) begin
          return;
        end
        data_shadow[index] = word;
        data_known[index] = 1;
      end
      command.issue_cycle = edge_count;
      model.issue(command, edge_count);
      axi_write(AddrCmd, command_word(command), 4'hF, response, completed);
      if (!completed) begin
        return;
      end
      if (response != 2'b00) begin
        report_error($sformatf("CMD write answered %0d for %s", response, command.text()));
      end
      do begin
        axi_read(AddrCmdStatus, status, response, completed);
        if (!completed) begin
          return;
        end
        // While busy, the fields keep the previous completion.
        if (status[0] && status[31:1] !== last_completion[31:1]) begin
          report_error($sformatf("CMD_STATUS reads %h while busy, the previous completion was %h", status,
                                 last_completion));
        end
        polls++;
      end while (status[0] && polls < 4000);
      if (status[0]) begin
        report_error($sformatf("%s still busy after %0d polls", command.text(), polls));
        return;
      end
      completion_edge = edge_count;
      last_completion = status;
      command.result_read = !quick;
      for (int index = 0; index < (quick ? 0 : 4); index++) begin
        axi_read(AddrResult0 + 12'(4 * index), word, response, completed);
        if (!completed) begin
          return;
        end
        case (index)
          0: result[31:0] = word;
          1: result[63:32] = word;
          2: result[95:64] = word;
          default: begin
            result[116:96] = word[20:0];
            if (word[31:21] != 0) begin
              report_error($sformatf("RESULT3 bits [31:21] read %h", word[31:21]));
            end
          end
        endcase
      end
      if (status[31:18] != 0) begin
        report_error($sformatf("CMD_STATUS reads %h with undefined bits set", status));
      end
      if (check) begin
        model.complete(command, status[3:1], int'(status[6:4]), int'(status[17:7]), result);
      end
      if (command.table_select) begin
        arp_certain = arp_model.applied();
      end
      finished = 1;
    endtask

    task command(input logic [3:0] op, input bit table_select, input image_t image, input int way = 0,
                 input int bucket = 0, input logic [7:0] check_flip = 8'h00);
      sw_command record = new(op, table_select, way, bucket, check_flip, image, edge_count);
      bit finished;
      logic [31:0] status;
      image_t result;
      run_command(record, finished, status, result);
      if (!finished) begin
        report_error($sformatf("%s did not finish", record.text()));
      end
    endtask

    task write_register(input logic [11:0] address, input logic [31:0] data);
      logic [1:0] response;
      bit completed;
      axi_write(address, data, 4'hF, response, completed);
      if (!completed || response != 2'b00) begin
        report_error($sformatf("write of %h to %h: completed %0b response %0d", data, address, completed, response));
      end
    endtask

    task read_register(input logic [11:0] address, output logic [31:0] data);
      logic [1:0] response;
      bit completed;
      axi_read(address, data, response, completed);
      if (!completed || response != 2'b00) begin
        report_error($sformatf("read of %h: completed %0b response %0d", address, completed, response));
      end
      if (^data === 1'bx) begin
        report_error($sformatf("read of %h returned unknown bits %h", address, data));
      end
    endtask

    task expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] data;
      read_register(address, data);
      if (data !== expected) begin
        report_error($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
      end
    endtask

    task set_age_interval(input int interval);
      write_register(AddrAgeInterval, 32'(interval));
      mac_model.set_aging(interval, edge_count);
      mac_model.timer.write(interval, write_accept_edge + 2);
    endtask

    task set_learn_enable(input bit enable);
      src_paused = 1;
      wait_cycles(12);
      write_register(AddrCtrl, {31'h0, enable});
      wait_cycles(4);
      learn_enabled = enable;
      wait_cycles(12);
      src_paused = 0;
    endtask

    task settle_commands();
      int waited = 0;
      while (mac_model.open_commands() > 0 && waited < 3000) begin
        wait_cycles(1);
        waited++;
      end
      if (mac_model.open_commands() > 0) begin
        report_error("a MAC command's notice never arrived");
      end
    endtask

    task wait_clear_end(input bit require_seen);
      logic [31:0] status;
      longint first_clear = -1;
      do begin
        read_register(AddrStatus, status);
        if (status[31:1] != 0) begin
          report_error($sformatf("STATUS reads %h during the table clear", status));
        end
        if (status[0] && first_clear < 0) begin
          first_clear = edge_count;
        end
      end while (status[0] && edge_count < core_rise_edge + ClearEnd + 400);
      if (status[0]) begin
        report_error("STATUS.CLEARING still 1 long after the clear should have ended");
      end
      if (require_seen && first_clear < 0) begin
        report_error("STATUS.CLEARING never read 1 after the core reset");
      end
      if (edge_count < core_rise_edge + 2048) begin
        report_error($sformatf("STATUS.CLEARING fell %0d edges after the core reset, before 2048 buckets were cleared",
                               edge_count - core_rise_edge));
      end
    endtask

    task expect_sensor(input logic [9:0] code, input bit trip, input int cycles, input string what,
                       input logic [9:0] other_code, input bit other_trip);
      logic [31:0] data;
      longint limit = sensor_edge_count + cycles;
      do begin
        read_register(AddrSensorStatus, data);
        // On the way, only the previous and the new code and trip may show, and those of an overwritten write.
        if ((data[9:0] != code && data[9:0] != sensor_code && data[9:0] != other_code) ||
            (data[17] != trip && data[17] != sensor_trip_seen && data[17] != other_trip)) begin
          report_error($sformatf("%s: SENSOR_STATUS reads %h on the way from code %0d trip %0b", what, data,
                                 sensor_code, sensor_trip_seen));
        end
      end while ((data[9:0] != code || !data[16] || data[17] != trip || data[18]) && sensor_edge_count < limit);
      sensor_code = code;
      sensor_trip_seen = trip;
      if (data[9:0] != code || !data[16] || data[17] != trip || data[18] || data[31:19] != 0 || data[15:10] != 0) begin
        report_error($sformatf("%s: SENSOR_STATUS reads %h after %0d sensor_clk cycles, expected code %0d trip %0b",
                               what, data, cycles, code, trip));
      end
      if (sensor_trip !== trip) begin
        report_error($sformatf("%s: sensor_trip is %b", what, sensor_trip));
      end
    endtask

    task expect_counters(input string what);
      expect_register(AddrCntCorrected, 32'(mac_model.corrected_count + arp_model.corrected_count),
                      {what, ", CNT_CORRECTED"});
      expect_register(AddrCntUncorrectable, 32'(mac_model.uncorrectable_count + arp_model.uncorrectable_count),
                      {what, ", CNT_UNCORRECTABLE"});
    endtask

    task expect_unmapped(input logic [11:0] address);
      logic [31:0] data;
      logic [1:0] response;
      bit completed;
      axi_read(address, data, response, completed);
      if (!completed || response != 2'b10 || data != 32'h0) begin
        report_error($sformatf("read of unmapped %h: response %0d data %h", address, response, data));
      end
      axi_write(address, 32'hFFFF_FFFF, 4'hF, response, completed);
      if (!completed || response != 2'b10) begin
        report_error($sformatf("write of unmapped %h: response %0d", address, response));
      end
    endtask

    task final_checks();
      logic [31:0] data;
      int unexplained;
      wait_cycles(40);
      if (mac_script.size() > 0 || arp_script.size() > 0 || script_pushed != script_driven) begin
        report_error($sformatf("%0d scripted requests queued, %0d sent", script_pushed, script_driven));
      end
      if (mac_model.unresolved() > 0) begin
        mac_model.report_unresolved(6);
      end
      if (arp_model.unresolved() > 0) begin
        arp_model.report_unresolved(6);
      end
      unexplained = mac_model.unexplained_pushes(0);
      read_register(AddrCntQueueDrop, data);
      if (data == 0 && unexplained > 0) begin
        void'(mac_model.unexplained_pushes(1));
      end else if (unexplained > int'(data)) begin
        report_error($sformatf("%0d learns unaccounted for with %0d queue drops", unexplained, data));
      end
      expect_register(AddrCntLearn, 32'(mac_model.learn_count), "CNT_LEARN at the end");
      expect_register(AddrCntBucketFull, 32'(mac_model.bucket_full_count), "CNT_BUCKET_FULL at the end");
      expect_register(AddrCntNoticeLost, 32'h0, "CNT_NOTICE_LOST at the end");
      read_register(AddrStatus, data);
      if (data != 32'h0) begin
        report_error($sformatf("STATUS reads %h at the end", data));
      end
    endtask

    task sweep_keys(input key_t mac_keys [$], input key_t arp_list [$]);
      int mac_index = 0;
      int arp_index = 0;
      while (mac_index < mac_keys.size() || arp_index < arp_list.size()) begin
        @(tick);
        if ((edge_count + 2) % 8 != 7) begin
          if (mac_index < mac_keys.size()) begin
            push_mac_script(mac_request(mac_keys[mac_index], 0, 13'h0000));
            mac_index++;
          end else begin
            push_mac_script(idle_request());
          end
          if (arp_index < arp_list.size()) begin
            push_arp_script(arp_request(arp_list[arp_index]));
            arp_index++;
          end else begin
            push_arp_script(idle_request());
          end
        end else begin
          push_mac_script(idle_request());
          push_arp_script(idle_request());
        end
      end
      wait_cycles(16);
    endtask
  endclass

  bench_helpers helpers = new;

  // A raw write that skips reading RESULT, which a raw write leaves 0
  task automatic quick_raw_write(input bit table_select, input int way, input int bucket, input logic [7:0] flip,
                                 input image_t image);
    sw_command record = new_command(OpRawWrite, table_select, way, bucket, flip, image);
    bit finished;
    logic [31:0] status;
    image_t result;
    run_command(record, finished, status, result, 1, 1);
    if (!finished) begin
      report_error($sformatf("%s did not finish", record.text()));
    end
  endtask

  // A wide expression passed straight to a constructor arrives as zero in Verilator 5.046, so the image goes
  // through a function argument first.
  function automatic sw_command new_command(logic [3:0] op, bit table_select, int way, int bucket,
                                            logic [7:0] check_flip, image_t image);
    sw_command record = new(op, table_select, way, bucket, check_flip, image, edge_count);
    return record;
  endfunction

  task automatic run_command(input sw_command command, output bit finished, output logic [31:0] status,
                             output image_t result, input bit check = 1, input bit quick = 0);
    helpers.run_command(command, finished, status, result, check, quick);
  endtask

  task automatic command(input logic [3:0] op, input bit table_select, input image_t image, input int way = 0,
                         input int bucket = 0, input logic [7:0] check_flip = 8'h00);
    helpers.command(op, table_select, image, way, bucket, check_flip);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    helpers.write_register(address, data);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    helpers.read_register(address, data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    helpers.expect_register(address, expected, what);
  endtask

  task automatic set_age_interval(input int interval);
    helpers.set_age_interval(interval);
  endtask

  task automatic set_learn_enable(input bit enable);
    helpers.set_learn_enable(enable);
  endtask

  task automatic settle_commands();
    helpers.settle_commands();
  endtask

  task automatic wait_clear_end(input bit require_seen = 1);
    helpers.wait_clear_end(require_seen);
  endtask

  task automatic expect_sensor(input logic [9:0] code, input bit trip, input int cycles, input string what,
                               input logic [9:0] other_code = code, input bit other_trip = trip);
    helpers.expect_sensor(code, trip, cycles, what, other_code, other_trip);
  endtask

  task automatic expect_counters(input string what);
    helpers.expect_counters(what);
  endtask

  task automatic expect_unmapped(input logic [11:0] address);
    helpers.expect_unmapped(address);
  endtask

  task automatic final_checks();
    helpers.final_checks();
  endtask

  task automatic sweep_keys(input key_t mac_keys [$], input key_t arp_list [$]);
    helpers.sweep_keys(mac_keys, arp_list);
  endtask

  // Helpers of the runs
  function automatic int count_offered(logic [2:0] kind, key_t key, int from = 0);
    int count = 0;
    for (int index = from; index < offered_notices.size(); index++) begin
      if (offered_notices[index][2:0] == kind &&
          mac_key(offered_notices[index][44:21], offered_notices[index][92:45]) == key) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int last_offered(key_t key, int from = 0);
    int found = -1;
    for (int index = from; index < offered_notices.size(); index++) begin
      if (mac_key(offered_notices[index][44:21], offered_notices[index][92:45]) == key) begin
        found = index;
      end
    end
    return found;
  endfunction

  function automatic logic [47:0] random_mac();
    return {16'h0200, 32'($urandom())};
  endfunction

  function automatic key_t fresh_mac_key_range(int way, int low, int high);
    key_t key;
    do begin
      key = random_mac_key();
    end while (used_keys.exists(key) || mac_bucket(way, key) < low || mac_bucket(way, key) >= high);
    used_keys[key] = 1;
    return key;
  endfunction

  function automatic logic [31:0] sensor_word(bit enable, bit select, logic [9:0] level);
    return {6'h00, level, 14'h0000, select, enable};
  endfunction

  function automatic logic [31:0] error_log_word(bit table_select, int way, int bucket);
    return {16'h0000, 11'(bucket), 3'(way), table_select, 1'b1};
  endfunction


  task automatic send_mac(input key_t key, input bit src, input logic [12:0] tep);
    push_mac_script(mac_request(key, src, tep));
  endtask

  task automatic send_idle(input int count);
    repeat (count) begin
      push_mac_script(idle_request());
    end
  endtask

  task automatic quiesce(input int cycles = 600);
    mac_mode = ModeOff;
    arp_mode = ModeOff;
    stream_period = 0;
    ntf_hold = 0;
    ntf_ready_percent = 100;
    ntf_wait_max = 0;
    wait_cycles(cycles);
    settle_commands();
  endtask

  // Checks at the end of a run, with the traffic stopped

  // Lookups of every given key, compared against the settled model

  // Workload: sustained lookups with learning, aging, backpressure and software access
  localparam int WorkloadCycles = 20000;
  localparam int WorkloadInterval = 128;
  key_t planted_keys [$];
  int planted_ways [$];
  key_t deleted_keys [$];
  key_t deleted_arp [$];
  longint aging_start_edge = 0;

  task automatic workload_software();
    int step = 0;
    // Entries at their maximum age, for the scanner to delete
    for (int index = 0; index < 24; index++) begin
      int way = index % MacWays;
      int bucket = 3 + index * 4;
      key_t key;
      if (mac_model.stored[way][bucket][0]) begin
        continue;
      end
      key = fresh_mac_key_at(way, bucket);
      command(OpRawWrite, 0, mac_image(key, 0, 1, random_tep(), 2'd3), way, bucket);
      planted_keys.push_back(key);
      planted_ways.push_back(way);
    end
    settle_commands();
    set_age_interval(WorkloadInterval);
    aging_start_edge = write_accept_edge;

    // Starting population
    for (int index = 0; index < 16; index++) begin
      key_t key = fresh_arp_key();
      arp_keys.push_back(key);
      command(OpInsert, 1, arp_image(key, random_mac()));
    end
    for (int index = 0; index < 8; index++) begin
      key_t key = fresh_mac_key();
      command(OpInsert, 0, mac_image(key, 1, 1, random_tep()));
      static_keys.push_back(key);
    end
    for (int index = 0; index < 6; index++) begin
      key_t key = fresh_mac_key();
      command(OpInsert, 0, mac_image(key, 0, 0, 13'($urandom_range(1, 63))));
      local_keys.push_back(key);
    end

    // Mixed software access until the traffic ends
    while (edge_count < traffic_end - 800) begin
      wait_cycles($urandom_range(150, 400));
      case (step % 10)
        0: begin
          key_t key = fresh_arp_key();
          arp_keys.push_back(key);
          command(OpInsert, 1, arp_image(key, random_mac()));
        end
        1: begin
          settle_commands();
          command(OpSearch, 0, mac_image(static_keys[$urandom_range(0, static_keys.size() - 1)], 0, 0, 0));
        end
        2: begin
          int index = $urandom_range(0, arp_keys.size() - 1);
          key_t key = arp_keys[index];
          arp_keys.delete(index);
          deleted_arp.push_back(key);
          command(OpDelete, 1, arp_image(key, 48'h0));
        end
        3: begin
          key_t key = fresh_mac_key();
          command(OpInsert, 0, mac_image(key, 1, 1, random_tep()));
          static_keys.push_back(key);
        end
        4: begin
          command(OpSearch, 1, arp_image(arp_keys[$urandom_range(0, arp_keys.size() - 1)], 48'h0));
        end
        5: begin
          key_t key = static_keys[$urandom_range(0, static_keys.size() - 1)];
          int present_way;
          int free_way;
          settle_commands();
          mac_model.scan_key(key, present_way, free_way);
          if (present_way >= 0) begin
            command(OpRawRead, 0, '0, present_way, mac_bucket(present_way, key));
          end
        end
        6: begin
          int index = $urandom_range(0, static_keys.size() - 1);
          key_t key = static_keys[index];
          static_keys.delete(index);
          deleted_keys.push_back(key);
          command(OpDelete, 0, mac_image(key, 0, 0, 0));
        end
        7: begin
          key_t key = fresh_mac_key();
          command(OpInsert, 0, mac_image(key, 0, 0, 13'($urandom_range(1, 63))));
          local_keys.push_back(key);
        end
        8: begin
          expect_register(AddrCntQueueDrop, 32'h0, "CNT_QUEUE_DROP in the workload");
          expect_register(AddrCntCorrected, 32'h0, "CNT_CORRECTED in the workload");
          expect_register(AddrCntUncorrectable, 32'h0, "CNT_UNCORRECTABLE in the workload");
          expect_register(AddrCntNoticeLost, 32'h0, "CNT_NOTICE_LOST in the workload");
          expect_register(AddrStatus, 32'h0, "STATUS in the workload");
        end
        default: begin
          command(OpInsert, 1, arp_image(arp_keys[$urandom_range(0, arp_keys.size() - 1)], random_mac()));
        end
      endcase
      step++;
    end
  endtask

  task automatic workload_backpressure();
    while (edge_count < traffic_end - 1500) begin
      wait_cycles($urandom_range(1800, 2600));
      ntf_hold = 1;
      wait_cycles($urandom_range(250, 450));
      ntf_hold = 0;
    end
  endtask

  task automatic test_workload();
    key_t mac_all [$];
    key_t arp_all [$];
    longint guaranteed;
    int aged = 0;
    start_up();
    window_start = ((edge_count + 16) / 8) * 8;
    window_end = window_start + WorkloadCycles;
    traffic_end = window_end;
    mac_mode = ModeWorkload;
    arp_mode = ModeWorkload;
    arp_pool_percent = 60;
    ntf_ready_percent = 70;
    fork
      workload_software();
      workload_backpressure();
    join
    while (edge_count < traffic_end + 16) begin
      wait_cycles(1);
    end
    quiesce(800);

    // Every key once more against the settled model
    foreach (hosts[index]) begin
      mac_all.push_back(hosts[index].key);
    end
    foreach (static_keys[index]) begin
      mac_all.push_back(static_keys[index]);
    end
    foreach (local_keys[index]) begin
      mac_all.push_back(local_keys[index]);
    end
    foreach (deleted_keys[index]) begin
      mac_all.push_back(deleted_keys[index]);
    end
    foreach (planted_keys[index]) begin
      mac_all.push_back(planted_keys[index]);
    end
    arp_all = arp_keys;
    foreach (deleted_arp[index]) begin
      arp_all.push_back(deleted_arp[index]);
    end
    traffic_end = 64'h0FFF_FFFF_FFFF_FFFF;
    sweep_keys(mac_all, arp_all);
    final_checks();
    expect_register(AddrCntQueueDrop, 32'h0, "CNT_QUEUE_DROP after the workload");
    expect_register(AddrCntCorrected, 32'h0, "CNT_CORRECTED after the workload");
    expect_register(AddrCntUncorrectable, 32'h0, "CNT_UNCORRECTABLE after the workload");
    expect_register(AddrErrLog, 32'h0, "ERR_LOG after the workload");

    // The scanner has passed these indexes at least once, so their entries at the maximum age are gone.
    guaranteed = (edge_count - aging_start_edge) / WorkloadInterval - 3;
    foreach (planted_keys[index]) begin
      int present_way;
      int free_way;
      mac_model.scan_key(planted_keys[index], present_way, free_way);
      if (mac_bucket(planted_ways[index], planted_keys[index]) < guaranteed) begin
        if (present_way >= 0) begin
          report_error($sformatf("entry at its maximum age in bucket %0d was not aged out",
                                 mac_bucket(planted_ways[index], planted_keys[index])));
        end else begin
          aged++;
        end
      end
    end
    if (aged < 20) begin
      report_error($sformatf("only %0d entries aged out in the workload", aged));
    end
    $display("workload: %0d hosts, %0d notices (%0d learn, %0d move, %0d age-out, %0d software), %0d aged",
             hosts.size(), mac_model.notice_count, mac_model.kind_count[NoticeLearn],
             mac_model.kind_count[NoticeMove], mac_model.kind_count[NoticeAgeOut],
             mac_model.kind_count[NoticeSwInsert] + mac_model.kind_count[NoticeSwDelete] +
             mac_model.kind_count[NoticeRawWrite], aged);
    $display("workload: %0d lookups saw a write before its notice was offered", mac_model.deferred_count);
    $display("FIGURE mac_lookups_per_8 %0.3f", 8.0 * real'(window_mac) / real'(window_end - window_start));
    $display("FIGURE arp_lookups_per_8 %0.3f", 8.0 * real'(window_arp) / real'(window_end - window_start));
  endtask

  // Core reset alone, in mid-traffic and mid-command, with requests at each edge after it ends
  task automatic test_resets_core();
    key_t host_list [$];
    key_t arp_list [$];
    key_t key;
    sw_command record;
    bit finished;
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    image_t result;
    start_up();
    for (int index = 0; index < 6; index++) begin
      key = fresh_arp_key();
      arp_list.push_back(key);
      arp_pool.push_back(arp_request(key));
      command(OpInsert, 1, arp_image(key, random_mac()));
    end
    for (int index = 0; index < 24; index++) begin
      key = fresh_mac_key();
      host_list.push_back(key);
      add_mac_pool(key, 1, random_tep());
    end
    write_register(AddrSensorCtrl, sensor_word(1, 0, 10'd100));
    set_age_interval(3000);
    mac_mode = ModePool;
    arp_mode = ModePool;
    mac_pool_percent = 80;
    wait_cycles(1500);
    if (sensor_trip !== 1'b1) begin
      report_error("sensor_trip not set before the core reset");
    end

    // Reset in the middle of a software insert
    record = new_command(OpInsert, 0, 0, 0, 8'h00, mac_image(fresh_mac_key(), 1, 1, 13'd77));
    fork
      run_command(record, finished, status, result, 0);
      begin
        @(cmd_accepted);
        wait_cycles(2);
        core_reset_assert();
      end
    join
    if (!finished || status !== 32'h8 || result !== '0) begin
      report_error($sformatf("command cut by the core reset: finished %0b, CMD_STATUS %h, RESULT %h", finished,
                             status, result));
    end

    // The AXI port keeps working and the core-domain registers read their reset values
    expect_register(AddrStatus, 32'h1, "STATUS in the core reset");
    expect_register(AddrCmdStatus, 32'h8, "CMD_STATUS in the core reset");
    expect_register(AddrCntLearn, 32'h0, "CNT_LEARN in the core reset");
    expect_register(AddrAgeInterval, 32'd3000, "AGE_INTERVAL through the core reset");
    expect_register(AddrSensorCtrl, sensor_word(1, 0, 10'd100), "SENSOR_CTRL through the core reset");

    // A command written in the reset is not run
    for (int index = 0; index < 4; index++) begin
      write_register(AddrData0 + 12'(4 * index), image_word(mac_image(host_list[0], 0, 0, 0), index));
    end
    write_register(AddrCmd, {24'h000000, 4'h0, OpSearch});
    expect_register(AddrCmdStatus, 32'h8, "CMD_STATUS after a CMD write in the core reset");
    if (sensor_trip !== 1'b1) begin
      report_error("sensor_trip changed in the core reset");
    end
    while (edge_count < core_fall_edge + 80) begin
      wait_cycles(1);
    end

    // Requests at edges 1 to 8 after the release: 1 to 4 get no answer, 5 to 8 a clear miss
    for (int index = 0; index < 8; index++) begin
      push_mac_script(mac_request(host_list[index], 1, random_tep()));
      push_arp_script(arp_request(arp_list[index % arp_list.size()]));
    end
    wait_cycles(1);
    core_reset_release();
    expect_register(AddrStatus, 32'h1, "STATUS right after the core reset");
    expect_register(AddrCmdStatus, 32'h8, "CMD_STATUS after the core reset");
    expect_register(AddrCntLearn, 32'h0, "CNT_LEARN after the core reset");
    expect_register(AddrErrLog, 32'h0, "ERR_LOG after the core reset");

    // A command taken during the clear waits for it
    wait_cycles(200);
    record = new_command(OpInsert, 0, 0, 0, 8'h00, mac_image(fresh_mac_key(), 1, 1, 13'd99));
    run_command(record, finished, status, result);
    if (!finished || completion_edge < core_rise_edge + ClearEnd) begin
      report_error($sformatf("command taken in the clear finished at edge %0d after the reset",
                             completion_edge - core_rise_edge));
    end
    wait_clear_end(0);
    if (sensor_trip !== 1'b1) begin
      report_error("sensor_trip changed after the core reset");
    end

    // Learning resumes, and the ARP entries are gone
    wait_cycles(2500);
    quiesce();
    sweep_keys(host_list, arp_list);
    final_checks();

    // An insert waits in the clear, an AXI reset aborts it, and a search follows
    core_reset_assert();
    wait_cycles(40);
    wait_cycles(1);
    core_reset_release();
    mac_mode = ModePool;
    arp_mode = ModePool;
    wait_cycles(100);
    key = fresh_mac_key();
    record = new_command(OpInsert, 0, 0, 0, 8'h00, mac_image(key, 0, 1, 13'd61));
    fork
      run_command(record, finished, status, result, 0);
      begin
        @(cmd_accepted);
        wait_cycles(100);
        axi_reset_assert();
        repeat (6) @(posedge axi_clk);
        axi_reset_release();
      end
    join
    mac_model.abandon(record);
    if (finished) begin
      report_error("an insert waiting for the table clear finished through an AXI reset");
    end
    expect_register(AddrCmdStatus, 32'h0, "CMD_STATUS after the AXI reset in the clear");
    command(OpSearch, 0, mac_image(key, 0, 0, 0));
    if (completion_edge < core_rise_edge + ClearEnd) begin
      report_error("search issued in the clear finished before the clear ended");
    end
    if (count_offered(NoticeSwInsert, key, 0) != 0) begin
      report_error("the aborted insert left a notice");
    end
    quiesce();
    final_checks();
  endtask

  // AXI reset alone, in mid-traffic, cutting a raw write at each point of its path
  task automatic test_resets_axi();
    key_t search_key;
    key_t key;
    int finished_count = 0;
    int aborted_count = 0;
    longint first_access_latest = 0;
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    start_up();
    search_key = fresh_mac_key();
    command(OpInsert, 0, mac_image(search_key, 1, 1, 13'd321));
    add_mac_pool(search_key, 0, 13'h0000);
    for (int index = 0; index < 16; index++) begin
      add_mac_pool(fresh_mac_key(), 1, random_tep());
    end
    for (int index = 0; index < 4; index++) begin
      key = fresh_arp_key();
      arp_pool.push_back(arp_request(key));
      command(OpInsert, 1, arp_image(key, random_mac()));
    end
    write_register(AddrSensorCtrl, sensor_word(1, 0, 10'd100));
    mac_mode = ModePool;
    arp_mode = ModePool;
    mac_pool_percent = 70;
    wait_cycles(1000);
    if (sensor_trip !== 1'b1) begin
      report_error("sensor_trip not set before the AXI reset");
    end
    set_learn_enable(0);
    set_age_interval(5000);

    // Raw writes first, then inserts, which read before they write
    for (int iteration = 0; iteration < 20; iteration++) begin
      bit raw = iteration < 12;
      int delay = raw ? iteration : 2 * (iteration - 12);
      int way = iteration % MacWays;
      int bucket = 1500 + iteration * 7;
      key_t old_key = fresh_mac_key_at(way, bucket);
      key_t new_key = fresh_mac_key_at(way, bucket);
      sw_command record;
      bit finished;
      logic [31:0] status;
      image_t result;
      longint release_sensor_edge;
      add_mac_pool(old_key, 0, 13'h0000);
      add_mac_pool(new_key, 0, 13'h0000);
      if (raw) begin
        command(OpRawWrite, 0, mac_image(old_key, 0, 1, 13'(100 + iteration)), way, bucket);
        settle_commands();
      end
      src_paused = 1;

      // Reset a growing number of axi_clk cycles after the CMD write is accepted
      record = new_command(raw ? OpRawWrite : OpInsert, 0, way, bucket, 8'h00,
                           mac_image(new_key, 0, 1, 13'(200 + iteration)));
      fork
        run_command(record, finished, status, result, 0);
        begin
          @(cmd_accepted);
          repeat (delay) @(posedge axi_clk);
          axi_reset_assert();
        end
      join
      if (finished) begin
        mac_model.complete(record, status[3:1], int'(status[6:4]), int'(status[17:7]), result);
      end
      repeat (6) @(posedge axi_clk);
      axi_reset_release();
      release_sensor_edge = sensor_edge_count;

      // An access in the first cycle after the reset
      #(period_ns * 0.2);
      if (iteration % 2 == 0) begin
        axi_read(AddrCmdStatus, data, response, completed, 1);
        if (!completed || response != 2'b00 || data !== 32'h0) begin
          report_error($sformatf("first read after the AXI reset: completed %0b response %0d CMD_STATUS %h",
                                 completed, response, data));
        end
        if (read_accept_edge < axi_rise_edge + 5) begin
          report_error($sformatf("read accepted at axi_clk edge %0d after the AXI reset",
                                 read_accept_edge - axi_rise_edge));
        end
        first_access_latest = (read_accept_edge - axi_rise_edge > first_access_latest) ?
                              read_accept_edge - axi_rise_edge : first_access_latest;
        expect_register(AddrCtrl, 32'h1, "CTRL after the AXI reset");
        expect_register(AddrAgeInterval, 32'h0, "AGE_INTERVAL after the AXI reset");
        expect_register(AddrCmd, 32'h0, "CMD after the AXI reset");
        expect_register(AddrSensorCtrl, 32'h0, "SENSOR_CTRL after the AXI reset");
        for (int index = 0; index < 4; index++) begin
          expect_register(AddrData0 + 12'(4 * index), 32'h0, "DATA after the AXI reset");
        end
      end else begin
        axi_write(AddrData1Word, 32'h1234_5678, 4'hF, response, completed, 1);
        if (!completed || response != 2'b00) begin
          report_error($sformatf("first write after the AXI reset: completed %0b response %0d", completed,
                                 response));
        end
        if (write_accept_axi_edge < axi_rise_edge + 5) begin
          report_error($sformatf("write accepted at axi_clk edge %0d after the AXI reset",
                                 write_accept_axi_edge - axi_rise_edge));
        end
        first_access_latest = (write_accept_axi_edge - axi_rise_edge > first_access_latest) ?
                              write_accept_axi_edge - axi_rise_edge : first_access_latest;
        expect_register(AddrData1Word, 32'h1234_5678, "DATA1 written right after the AXI reset");
        expect_register(AddrCmdStatus, 32'h0, "CMD_STATUS after the AXI reset");
      end
      if (iteration == 0) begin
        while (sensor_trip !== 1'b0 && sensor_edge_count < release_sensor_edge + 40) begin
          @(posedge sensor_clk);
        end
        if (sensor_trip !== 1'b0) begin
          report_error("sensor_trip did not fall after the AXI reset turned the sensor off");
        end
      end
      wait_cycles(40);
      src_paused = 0;

      // Either the whole new entry with its notice, or the old entry and no notice
      if (record.notice_seen) begin
        finished_count++;
      end else begin
        aborted_count++;
        mac_model.abandon(record);
      end
      if (raw) begin
        command(OpRawRead, 0, '0, way, bucket);
      end else begin
        command(OpSearch, 0, mac_image(new_key, 0, 0, 0));
      end
      command(OpSearch, 0, mac_image(search_key, 0, 0, 0));
    end
    $display("resets_axi: %0d commands finished through the AXI reset, %0d aborted", finished_count,
             aborted_count);
    $display("resets_axi: first accesses accepted by axi_clk edge %0d after the release", first_access_latest);
    wait_cycles(500);
    quiesce();
    final_checks();
  endtask

  // Sensor reset alone, in mid-traffic, with the settings written twice inside it

  task automatic sensor_reset_assert();
    @(posedge sensor_clk);
    #4.2;
    sensor_rst_n = 1'b0;
    sensor_fall_edge = sensor_edge_count;
  endtask

  task automatic sensor_reset_release();
    @(posedge sensor_clk);
    #6.1;
    sensor_rst_n = 1'b1;
    sensor_rise_edge = sensor_edge_count;
  endtask

  always @(posedge sensor_clk) begin
    #5.0;
    if (monitor_on && !sensor_rst_n && sensor_edge_count >= sensor_fall_edge + 3 && sensor_trip !== 1'b0) begin
      report_error("sensor_trip not low in the sensor reset");
    end
  end

  task automatic test_sensor();
    logic [31:0] data;
    longint limit;
    longint first_trip;
    start_up();
    mac_mode = ModePool;
    arp_mode = ModePool;
    tv_sensor_stimulus::temperature_code = 10'd500;
    tv_sensor_stimulus::voltage_code = 10'd300;
    expect_register(AddrSensorStatus, 32'h0, "SENSOR_STATUS before the sensor is enabled");
    if (sensor_trip !== 1'b0) begin
      report_error("sensor_trip high before the sensor is enabled");
    end

    // Settings reach the sensor and codes come back
    write_register(AddrSensorCtrl, sensor_word(1, 0, 10'd600));
    expect_sensor(10'd500, 0, 42, "temperature below the trip level");
    write_register(AddrSensorCtrl, sensor_word(1, 0, 10'd450));
    expect_sensor(10'd500, 1, 42, "temperature above the trip level");

    // Two writes in quick succession leave the second value in the sensor
    write_register(AddrSensorCtrl, sensor_word(1, 0, 10'd900));
    write_register(AddrSensorCtrl, sensor_word(1, 1, 10'd450));
    expect_sensor(10'd300, 1, 42, "second of two quick writes", 10'd500, 0);
    wait_cycles(800);
    expect_sensor(10'd300, 1, 1, "second of two quick writes, later");

    // Sensor reset with two settings writes inside it
    sensor_reset_assert();
    wait_cycles(100);
    write_register(AddrSensorCtrl, sensor_word(1, 0, 10'd100));
    write_register(AddrSensorCtrl, sensor_word(1, 1, 10'd600));
    tv_sensor_stimulus::voltage_code = 10'd350;
    expect_register(AddrSensorCtrl, sensor_word(1, 1, 10'd600), "SENSOR_CTRL written in the sensor reset");
    limit = sensor_edge_count + 6;
    do begin
      read_register(AddrSensorStatus, data);
    end while (data[17] && sensor_edge_count < limit);
    if (data[9:0] != 10'd300 || !data[16] || data[17] || !data[18]) begin
      report_error($sformatf("SENSOR_STATUS reads %h in the sensor reset", data));
    end
    limit = sensor_edge_count + 10;
    while (sensor_edge_count < limit) begin
      read_register(AddrSensorStatus, data);
      if (data[9:0] != 10'd300) begin
        report_error($sformatf("a new code %0d appeared in the sensor reset", data[9:0]));
      end
    end
    sensor_reset_release();

    // An access right after the reset, then the second value arrives
    read_register(AddrSensorStatus, data);
    if (data[9:0] != 10'd300 || data[17]) begin
      report_error($sformatf("SENSOR_STATUS reads %h right after the sensor reset", data));
    end
    expect_sensor(10'd350, 0, 42, "second settings write after the sensor reset");

    // Turning the sensor off drops the trip and stops the codes
    write_register(AddrSensorCtrl, sensor_word(1, 0, 10'd100));
    expect_sensor(10'd500, 1, 42, "trip before the sensor is turned off");
    write_register(AddrSensorCtrl, sensor_word(0, 0, 10'd100));
    tv_sensor_stimulus::temperature_code = 10'd520;
    limit = sensor_edge_count + 24;
    while (sensor_trip !== 1'b0 && sensor_edge_count < limit) begin
      @(posedge sensor_clk);
    end
    if (sensor_trip !== 1'b0) begin
      report_error("sensor_trip still high after the sensor was turned off");
    end
    limit = sensor_edge_count + 40;
    while (sensor_edge_count < limit) begin
      wait_cycles(50);
    end
    read_register(AddrSensorStatus, data);
    if (data[9:0] != 10'd500 || data[17] || data[18]) begin
      report_error($sformatf("SENSOR_STATUS reads %h with the sensor off", data));
    end

    // Second sensor reset, released with a settings round waiting
    // The sensor logic can take the settings at edge 5 after the release and must within 20 cycles, and the first
    // conversion with EN high takes 16 cycles more, so sensor_trip rises at edge 22 at the earliest and 37 at the
    // latest.
    write_register(AddrSensorCtrl, sensor_word(1, 0, 10'd100));
    expect_sensor(10'd520, 1, 42, "trip before the second sensor reset", 10'd500, 0);
    sensor_reset_assert();
    wait_cycles(100);
    write_register(AddrSensorCtrl, sensor_word(1, 1, 10'd200));
    wait_cycles(100);
    sensor_reset_release();
    read_register(AddrSensorStatus, data);
    if (data[9:0] != 10'd520 || data[17]) begin
      report_error($sformatf("SENSOR_STATUS reads %h right after the second sensor reset", data));
    end
    first_trip = -1;
    while (first_trip < 0 && sensor_edge_count < sensor_rise_edge + 40) begin
      @(posedge sensor_clk);
      #5.0;
      if (sensor_trip === 1'b1) begin
        first_trip = sensor_edge_count - sensor_rise_edge;
      end
    end
    if (first_trip < 22 || first_trip > 37) begin
      report_error($sformatf("sensor_trip rose at sensor_clk edge %0d after the second sensor reset, not in 22 to 37",
                             first_trip));
    end
    expect_sensor(10'd350, 1, 42, "voltage code after the second sensor reset", 10'd520, 0);
    $display("sensor: sensor_trip rose at sensor_clk edge %0d after the second sensor reset", first_trip);
    quiesce();
    final_checks();
  endtask

  // Every way position as the lowest free way, once clean and once uncorrectable with its valid bit reading 0.
  // The ways below it hold static entries, the way above it a clean entry that is not valid, so a learn or an
  // insert must take the target way, or the way above it when the target way is uncorrectable.
  task automatic free_way_cases();
    for (int table_select = 0; table_select < 2; table_select++) begin
      int ways = table_select ? ArpWays : MacWays;
      table_model model = table_select ? arp_model : mac_model;
      for (int target = 0; target < ways; target++) begin
        for (int broken = 0; broken < 2; broken++) begin
          for (int learn = 0; learn < (table_select ? 1 : 2); learn++) begin
            key_t key;
            logic [12:0] tep = random_tep();
            int expected = target + broken;
            int first;
            int found;
            bit taken;
            string state = "free";
            image_t image;

            if (broken) begin
              state = "uncorrectable";
            end

            // A key whose cells are all empty, so that no earlier entry is overwritten
            do begin
              key = table_select ? fresh_arp_key() : fresh_mac_key();
              taken = 0;
              for (int way = 0; way < ways && way <= target + 1; way++) begin
                taken |= (model.stored[way][model.bucket_of(way, key)] != '0);
              end
            end while (taken);
            for (int way = 0; way < ways && way <= target + 1; way++) begin
              int bucket = model.bucket_of(way, key);
              key_t other = table_select ? fresh_arp_key_at(way, bucket) : fresh_mac_key_at(way, bucket);
              data_t data;
              data_t bad;
              logic [7:0] flip = 8'h00;
              if (table_select) begin
                data = arp_data(way < target, other[55:32], other[31:0], random_mac());
              end else begin
                data = mac_data(way < target, 1, 2'd0, 1, 13'(way + 1), other[71:48], other[47:0]);
              end
              if (way == target && broken) begin
                bad = data ^ (109'd1 << 30) ^ (109'd1 << 70);
                flip = hsiao_check_bits(data, 109) ^ hsiao_check_bits(bad, 109);
                data = bad;
              end
              quick_raw_write(table_select, way, bucket, flip, {8'h00, data});
            end
            settle_commands();
            first = offered_notices.size();
            model.engine_read_key(key);
            if (learn) begin
              send_mac(key, 1, tep);
              wait_cycles(80);
              found = last_offered(key, first);
              if (expected < ways && (found < 0 || offered_notices[found][2:0] != NoticeLearn ||
                                      int'(offered_notices[found][5:3]) != expected)) begin
                report_error($sformatf("learn with way %0d %s did not go to way %0d", target, state, expected));
              end
              if (expected == ways && (found < 0 || offered_notices[found][2:0] != NoticeLearnDrop)) begin
                report_error($sformatf("learn with way %0d uncorrectable and the ways below taken was not dropped",
                                       target));
              end
              if (expected < ways) begin
                model.engine_read_key(key);
                command(OpDelete, 0, mac_image(key, 0, 0, 0));
              end
            end else begin
              sw_command record;
              bit finished;
              logic [31:0] status;
              image_t result;
              image = table_select ? arp_image(key, random_mac()) : mac_image(key, 0, 1, tep);
              record = new_command(OpInsert, table_select, 0, 0, 8'h00, image);
              run_command(record, finished, status, result);
              if (!finished || status[3:1] != (expected < ways ? CodeDone : CodeFull) ||
                  (expected < ways && int'(status[6:4]) != expected)) begin
                report_error($sformatf("%s insert with way %0d %s ended with CMD_STATUS %h, expected way %0d",
                                       table_select ? "ARP" : "MAC", target, state, status, expected));
              end
            end

            // The uncorrectable way is cleared again for the checks that follow
            if (broken) begin
              quick_raw_write(table_select, target, model.bucket_of(target, key), 8'h00, '0);
            end
          end
        end
      end
    end
    settle_commands();
    expect_counters("after a learn or an insert beside each way position");
  endtask

  // Single and double errors planted with raw writes, and the aging scanner beside them
  task automatic test_ecc();
    key_t check_key;
    key_t data_key;
    key_t double_key;
    key_t aged_key;
    key_t filler_key;
    key_t learn_key;
    key_t arp_single;
    key_t arp_double;
    data_t good;
    data_t bad;
    int double_bucket;
    int aged_bucket;
    int learn_notice;
    start_up();
    mac_pool_percent = 50;
    arp_pool_percent = 50;
    mac_load = 4;
    arp_load = 4;

    // A flipped check bit, and a flipped dest bit, both corrected
    check_key = fresh_mac_key_range(1, 1024, 2048);
    command(OpRawWrite, 0, mac_image(check_key, 0, 1, 13'd165), 1, mac_bucket(1, check_key), 8'h01);
    data_key = fresh_mac_key_range(2, 1024, 2048);
    good = mac_data(1, 0, 2'd0, 1, 13'd200, data_key[71:48], data_key[47:0]);
    bad = good ^ (109'd1 << 9);
    command(OpRawWrite, 0, {8'h00, bad}, 2, mac_bucket(2, data_key), hsiao_check_bits(good, 109) ^
            hsiao_check_bits(bad, 109));

    // Dest 165 stored as 175, two bits in error, at age 1 in an index that the scanner reaches early
    double_key = fresh_mac_key_range(1, 0, 12);
    double_bucket = mac_bucket(1, double_key);
    good = mac_data(1, 0, 2'd1, 1, 13'd165, double_key[71:48], double_key[47:0]);
    bad = good;
    bad[17:5] = 13'd175;
    command(OpRawWrite, 0, {8'h00, bad}, 1, double_bucket, hsiao_check_bits(good, 109) ^ hsiao_check_bits(bad, 109));
    do begin
      aged_key = fresh_mac_key_range(3, 0, 12);
      aged_bucket = mac_bucket(3, aged_key);
    end while (aged_bucket == double_bucket);
    good = mac_data(1, 0, 2'd3, 1, 13'd166, aged_key[71:48], aged_key[47:0]);
    bad = good ^ (109'd1 << 30) ^ (109'd1 << 70);
    command(OpRawWrite, 0, {8'h00, bad}, 3, aged_bucket, hsiao_check_bits(good, 109) ^ hsiao_check_bits(bad, 109));

    // Lookups of all four beside other traffic
    add_mac_pool(check_key, 0, 13'h0000);
    add_mac_pool(data_key, 0, 13'h0000);
    add_mac_pool(double_key, 0, 13'h0000);
    add_mac_pool(aged_key, 0, 13'h0000);
    mac_mode = ModePool;
    arp_mode = ModePool;
    wait_cycles(1200);
    quiesce(100);

    // Software reads count like lookups
    mac_model.engine_read_key(check_key);
    command(OpSearch, 0, mac_image(check_key, 0, 0, 0));
    mac_model.engine_read_index(mac_bucket(1, check_key));
    command(OpRawRead, 0, '0, 1, mac_bucket(1, check_key));
    mac_model.engine_read_key(data_key);
    command(OpSearch, 0, mac_image(data_key, 0, 0, 0));
    mac_model.engine_read_key(double_key);
    command(OpSearch, 0, mac_image(double_key, 0, 0, 0));
    expect_counters("after lookups and searches");
    expect_register(AddrErrLog, error_log_word(0, 1, double_bucket), "ERR_LOG after the search of the double error");

    // Aging passes both double errors without writing them
    set_age_interval(8);
    wait_cycles(500);
    set_age_interval(0);
    wait_cycles(60);
    mac_model.engine_read_index(double_bucket < aged_bucket ? double_bucket : aged_bucket);
    mac_model.engine_read_index(double_bucket < aged_bucket ? aged_bucket : double_bucket);
    expect_counters("after the aging steps");
    expect_register(AddrErrLog, error_log_word(0, double_bucket < aged_bucket ? 3 : 1,
                    double_bucket < aged_bucket ? aged_bucket : double_bucket), "ERR_LOG after the aging steps");
    mac_model.engine_read_index(double_bucket);
    command(OpRawRead, 0, '0, 1, double_bucket);
    mac_model.engine_read_index(aged_bucket);
    command(OpRawRead, 0, '0, 3, aged_bucket);

    // A learn into the same buckets skips the bad way
    filler_key = fresh_mac_key_at(0, mac_bucket(0, double_key));
    command(OpRawWrite, 0, mac_image(filler_key, 1, 1, 13'd5), 0, mac_bucket(0, double_key));
    settle_commands();
    learn_notice = offered_notices.size();
    mac_model.engine_read_key(double_key);
    send_mac(double_key, 1, 13'd33);
    wait_cycles(80);
    if (count_offered(NoticeLearn, double_key, learn_notice) != 1 ||
        offered_notices[last_offered(double_key, learn_notice)][5:3] != 3'd2) begin
      report_error("learn beside the double error did not go to way 2");
    end
    send_mac(double_key, 0, 13'h0000);
    send_mac(double_key, 1, 13'd33);
    wait_cycles(40);
    mac_model.engine_read_key(double_key);
    command(OpInsert, 0, mac_image(double_key, 0, 1, 13'd44));
    mac_model.engine_read_key(double_key);
    command(OpDelete, 0, mac_image(double_key, 0, 0, 0));
    mac_model.engine_read_key(double_key);
    command(OpSearch, 0, mac_image(double_key, 0, 0, 0));
    mac_model.engine_read_index(double_bucket);
    command(OpRawRead, 0, '0, 1, double_bucket);
    expect_counters("after the learn and commands beside the double error");

    // Only a raw write replaces it
    command(OpRawWrite, 0, mac_image(double_key, 0, 1, 13'd165), 1, double_bucket);
    send_mac(double_key, 0, 13'h0000);
    send_mac(aged_key, 0, 13'h0000);
    wait_cycles(20);

    // An uncorrectable entry whose stored valid bit reads 0 is still occupied
    filler_key = fresh_mac_key();
    learn_key = fresh_mac_key_at(0, mac_bucket(0, filler_key));
    good = mac_data(1, 0, 2'd0, 1, 13'd77, filler_key[71:48], filler_key[47:0]);
    bad = good ^ 109'd1 ^ (109'd1 << 30);
    command(OpRawWrite, 0, {8'h00, bad}, 0, mac_bucket(0, filler_key), hsiao_check_bits(good, 109) ^
            hsiao_check_bits(bad, 109));
    settle_commands();
    learn_notice = offered_notices.size();
    mac_model.engine_read_key(learn_key);
    send_mac(learn_key, 1, 13'd88);
    wait_cycles(80);
    if (count_offered(NoticeLearn, learn_key, learn_notice) != 1 ||
        offered_notices[last_offered(learn_key, learn_notice)][5:3] == 3'd0) begin
      report_error("learn went into an uncorrectable way that reads as not valid");
    end
    learn_key = fresh_mac_key_at(0, mac_bucket(0, filler_key));
    mac_model.engine_read_key(learn_key);
    command(OpInsert, 0, mac_image(learn_key, 0, 1, 13'd89));
    mac_model.engine_read_index(mac_bucket(0, filler_key));
    command(OpRawRead, 0, '0, 0, mac_bucket(0, filler_key));

    // ARP ways
    arp_single = fresh_arp_key();
    command(OpRawWrite, 1, arp_image(arp_single, 48'h0200_1122_3344), 0, arp_bucket(0, arp_single), 8'h80);
    arp_double = fresh_arp_key();
    good = arp_data(1, arp_double[55:32], arp_double[31:0], 48'h0200_5566_7788);
    bad = good ^ (109'd1 << 60) ^ (109'd1 << 61);
    command(OpRawWrite, 1, {8'h00, bad}, 1, arp_bucket(1, arp_double), hsiao_check_bits(good, 109) ^
            hsiao_check_bits(bad, 109));
    push_arp_script(arp_request(arp_single));
    push_arp_script(arp_request(arp_double));
    push_arp_script(arp_request(arp_single));
    wait_cycles(20);
    expect_register(AddrErrLog, error_log_word(1, 1, arp_bucket(1, arp_double)), "ERR_LOG after the ARP lookups");
    arp_model.engine_read_key(arp_double);
    command(OpSearch, 1, arp_image(arp_double, 48'h0));
    arp_model.engine_read_index(arp_bucket(1, arp_double));
    command(OpRawRead, 1, '0, 1, arp_bucket(1, arp_double));
    expect_counters("after the ARP errors");

    free_way_cases();

    // Every bit of every way, alone in error, is corrected in the answer
    for (int table_select = 0; table_select < 2; table_select++) begin
      for (int way = 0; way < (table_select ? ArpWays : MacWays); way++) begin
        key_t key = table_select ? fresh_arp_key() : fresh_mac_key();
        int bucket = table_select ? arp_bucket(way, key) : mac_bucket(way, key);
        if (table_select) begin
          good = arp_data(1, key[55:32], key[31:0], random_mac());
        end else begin
          good = mac_data(1, 0, 2'd0, 1, random_tep(), key[71:48], key[47:0]);
        end
        for (int bit_index = 0; bit_index < 117; bit_index++) begin
          logic [7:0] flip;
          bad = good;
          if (bit_index < 109) begin
            bad[bit_index] = ~bad[bit_index];
            flip = hsiao_check_bits(good, 109) ^ hsiao_check_bits(bad, 109);
          end else begin
            flip = 8'h01 << (bit_index - 109);
          end
          quick_raw_write(table_select, way, bucket, flip, {8'h00, bad});
          if (table_select) begin
            push_arp_script(arp_request(key));
          end else begin
            send_mac(key, 0, 13'h0000);
          end
        end
      end
    end
    wait_cycles(20);
    expect_counters("after a single error in every bit of every way");
    final_checks();
  endtask

  // A steady stream of an unlearnable source does not hold the aging scanner off
  task automatic test_aging();
    key_t stream_key;
    key_t key;
    int home;
    int first;
    int aging_from;
    longint start;
    int step;
    int drops;
    int drops_after;
    int learned_at;
    int home_out;
    key_t failing [$];
    key_t young [$];
    start_up();

    // Five more sources whose buckets are all taken by static entries
    for (int index = 0; index < 5; index++) begin
      do begin
        key = fresh_mac_key_range(0, 200, 2048);
      end while (mac_bucket(1, key) < 200 || mac_bucket(2, key) < 200 || mac_bucket(3, key) < 200);
      failing.push_back(key);
      for (int way = 0; way < MacWays; way++) begin
        command(OpRawWrite, 0, mac_image(fresh_mac_key_at(way, mac_bucket(way, key)), 1, 1, 13'(30 + way)), way,
                mac_bucket(way, key));
      end
    end

    // Entries at ages 0 to 2 in indexes 61 to 63, which the scanner must only age
    for (int index = 0; index < 3; index++) begin
      key = fresh_mac_key_at(2, 63 - index);
      young.push_back(key);
      command(OpRawWrite, 0, mac_image(key, 0, 1, 13'(40 + index), 2'(index)), 2, 63 - index);
    end

    // Every way of the source's buckets is taken, way 0 by an entry at its maximum age
    do begin
      stream_key = fresh_mac_key_range(0, 24, 40);
    end while (mac_bucket(2, stream_key) >= 61 && mac_bucket(2, stream_key) <= 63);
    home = mac_bucket(0, stream_key);
    key = fresh_mac_key_at(0, home);
    command(OpRawWrite, 0, mac_image(key, 0, 1, 13'd11, 2'd3), 0, home);
    for (int way = 1; way < MacWays; way++) begin
      key = fresh_mac_key_at(way, mac_bucket(way, stream_key));
      command(OpRawWrite, 0, mac_image(key, 1, 1, 13'(20 + way)), way, mac_bucket(way, stream_key));
    end

    // One entry at its maximum age in every other index below 48
    for (int bucket = 0; bucket < 48; bucket++) begin
      int way = bucket % MacWays;
      if (bucket == home) begin
        continue;
      end
      if (way != 0 && mac_bucket(way, stream_key) == bucket) begin
        way = 0;
      end
      key = fresh_mac_key_at(way, bucket);
      command(OpRawWrite, 0, mac_image(key, 0, 1, random_tep(), 2'd3), way, bucket);
    end
    settle_commands();

    // With aging off, the failed list holds four keys: four sources fail once each, a fifth keeps them cycling.
    mac_pool_percent = 20;
    mac_mode = ModePool;
    arp_mode = ModePool;
    for (int index = 0; index < 4; index++) begin
      add_mac_pool(failing[index], 1, 13'(50 + index));
    end
    first = offered_notices.size();
    wait_cycles(600);
    drops = 0;
    for (int index = 0; index < 4; index++) begin
      drops += count_offered(NoticeLearnDrop, failing[index], first);
      if (count_offered(NoticeLearnDrop, failing[index], first) != 1) begin
        report_error($sformatf("source %0d of four failed %0d times with aging off", index,
                               count_offered(NoticeLearnDrop, failing[index], first)));
      end
    end
    add_mac_pool(failing[4], 1, 13'd54);
    first = offered_notices.size();
    wait_cycles(800);
    drops = 0;
    foreach (failing[index]) begin
      drops += count_offered(NoticeLearnDrop, failing[index], first);
    end
    // A list of five or more would leave a single drop here.
    if (drops < 5) begin
      report_error($sformatf("five sources failed only %0d times, the failed list holds more than four", drops));
    end
    mac_pool.delete();
    wait_cycles(100);

    // The source sends every 10 cycles beside full-rate lookups
    stream_request = mac_request(stream_key, 1, 13'd77);
    stream_last = edge_count;
    stream_period = 10;
    mac_pool_percent = 0;
    mac_mode = ModePool;
    arp_mode = ModePool;
    first = offered_notices.size();
    wait_cycles(600);
    drops = count_offered(NoticeLearnDrop, stream_key, first);
    if (drops != 1) begin
      report_error($sformatf("%0d LEARN_DROP notices with aging off, expected 1 while the failed list holds the key",
                             drops));
    end
    expect_register(AddrCntBucketFull, 32'(mac_model.bucket_full_count), "CNT_BUCKET_FULL with aging off");

    // Aging at one index every 64 cycles. A second write restarts the timer, so the first step comes an
    // interval after it.
    aging_from = offered_notices.size();
    set_age_interval(64);
    wait_cycles(50);
    set_age_interval(64);
    start = write_accept_edge;
    wait_cycles(66 * 64 + 200);
    step = 0;
    learned_at = -1;
    home_out = -1;
    drops_after = 0;
    for (int index = aging_from; index < offered_notices.size(); index++) begin
      logic [95:0] word = offered_notices[index];
      key_t notice_key = mac_key(word[44:21], word[92:45]);
      if (word[2:0] == NoticeAgeOut) begin
        int bucket = mac_bucket(int'(word[5:3]), notice_key);
        if (bucket != step) begin
          report_error($sformatf("AGE_OUT of index %0d where index %0d was due", bucket, step));
        end
        if (offered_edges[index] < start + (step + 1) * 64 || offered_edges[index] > start + (step + 2) * 64 + 96) begin
          report_error($sformatf("AGE_OUT of index %0d at edge %0d after the interval write, outside %0d to %0d",
                                 bucket, offered_edges[index] - start, (step + 1) * 64, (step + 2) * 64 + 96));
        end
        if (bucket == home) begin
          home_out = index;
        end
        step++;
      end else if (notice_key == stream_key && word[2:0] == NoticeLearnDrop) begin
        drops_after++;
        if (learned_at >= 0) begin
          report_error("LEARN_DROP of the source after it was learned");
        end
      end else if (notice_key == stream_key && word[2:0] == NoticeLearn) begin
        learned_at = index;
        if (word[5:3] != 3'd0 || word[20:8] != 13'd77) begin
          report_error($sformatf("source learned as %s", notice_text(word)));
        end
      end
    end
    if (step != 48) begin
      report_error($sformatf("%0d age-out notices for the 48 indexes", step));
    end
    if (learned_at < 0 || home_out < 0 || learned_at < home_out ||
        offered_edges[learned_at] > start + (home + 2) * 64 + 300) begin
      report_error($sformatf("source not learned after its bucket aged out (learn %0d, age-out %0d)", learned_at,
                             home_out));
    end
    if (drops_after > home + 2) begin
      report_error($sformatf("%0d LEARN_DROP notices over %0d aging steps", drops_after, home + 1));
    end

    // One visit adds one to each age and writes fresh check bits
    set_age_interval(0);
    foreach (young[index]) begin
      sw_command record = new_command(OpRawRead, 0, 2, 63 - index, 8'h00, '0);
      bit finished;
      logic [31:0] status;
      image_t result;
      image_t expected = mac_image(young[index], 0, 1, 13'(40 + index), 2'(index + 1));
      run_command(record, finished, status, result, 0);
      mac_model.abandon(record);
      if (!finished || status[3:1] != CodeDone || result !== expected) begin
        report_error($sformatf("entry of age %0d after one visit reads %h, expected %h", index, result, expected));
      end
    end
    $display("aging: %0d age-outs at one per 64 cycles, %0d drops of the source before it was learned", step,
             drops + drops_after);
    age_out_bursts();
    quiesce();
    final_checks();
  endtask

  // Steps of five AGE_OUT notices each, taken by a receiver that is ready while the port is idle and then lets
  // every notice wait. Each burst refills a notice FIFO that has just run empty with ntf_ready high.
  task automatic age_out_bursts();
    localparam int BurstSteps = 8;
    int bursts [$];
    key_t keys [$];
    key_t no_keys [$];
    int first;
    int seen;
    int last_bucket;
    int last_way;
    longint limit;
    for (int bucket = 100; bucket < Buckets && bursts.size() < BurstSteps; bucket++) begin
      bit empty = 1;
      for (int way = 0; way < MacWays; way++) begin
        empty &= (mac_model.stored[way][bucket] == '0);
      end
      if (empty) begin
        bursts.push_back(bucket);
      end
    end
    foreach (bursts[index]) begin
      for (int way = 0; way < MacWays; way++) begin
        key_t key = fresh_mac_key_at(way, bursts[index]);
        keys.push_back(key);
        quick_raw_write(0, way, bursts[index], 8'h00, mac_image(key, 0, 1, random_tep(), 2'd3));
      end
    end
    settle_commands();
    wait_cycles(20);

    first = offered_notices.size();
    ntf_wait_max = 10;
    set_age_interval(64);
    limit = edge_count + 64 * (bursts[$] + 16);
    do begin
      wait_cycles(64);
      seen = 0;
      foreach (keys[index]) begin
        seen += count_offered(NoticeAgeOut, keys[index], first);
      end
    end while (seen < keys.size() && edge_count < limit);
    set_age_interval(0);
    wait_cycles(100);
    ntf_wait_max = 0;

    // Every planted entry leaves one AGE_OUT, index by index and in way order
    last_bucket = -1;
    last_way = -1;
    for (int index = first; index < offered_notices.size(); index++) begin
      logic [95:0] word = offered_notices[index];
      int way = int'(word[5:3]);
      int bucket;
      if (word[2:0] != NoticeAgeOut) begin
        continue;
      end
      bucket = mac_bucket(way, mac_key(word[44:21], word[92:45]));
      if (bucket < last_bucket || (bucket == last_bucket && way <= last_way)) begin
        report_error($sformatf("AGE_OUT of way %0d index %0d after way %0d index %0d in a burst", way, bucket,
                               last_way, last_bucket));
      end
      last_bucket = bucket;
      last_way = way;
    end
    foreach (keys[index]) begin
      if (count_offered(NoticeAgeOut, keys[index], first) != 1) begin
        report_error($sformatf("entry of index %0d way %0d left %0d AGE_OUT notices in the bursts",
                               bursts[index / MacWays], index % MacWays,
                               count_offered(NoticeAgeOut, keys[index], first)));
      end
    end
    sweep_keys(keys, no_keys);
    $display("aging: %0d bursts of %0d AGE_OUT notices to a receiver that waits", bursts.size(), MacWays);
  endtask

  // Writes AGE_INTERVAL so that the write takes effect at clk edge effect_edge. The master drives after the
  // axi_clk edge two clk edges before the accept edge, and the write takes effect one axi_clk cycle after that.
  task automatic age_interval_at(input int interval, input longint effect_edge);
    while (edge_count < effect_edge - 5) begin
      wait_cycles(1);
    end
    set_age_interval(interval);
    if (write_accept_edge + 2 != effect_edge) begin
      report_error($sformatf("AGE_INTERVAL write took effect at edge %0d, planned for %0d", write_accept_edge + 2,
                             effect_edge));
    end
  endtask

  // Aging timer restarts, in a run whose scanner has not yet moved, so that step k visits index k - 1. Each of
  // those indexes holds an entry at its maximum age in way 0, and its AGE_OUT marks the step. Two writes take
  // effect at an edge where the old count reaches the interval: one of the same value, one of a value one lower.
  // Neither may add a credit at the next edge.
  task automatic aging_restart_cases();
    localparam int Interval = 200;
    localparam int Planted = 8;
    key_t keys [$];
    int first;
    int step;
    longint effect_edge;
    longint last_edge;
    quiesce(200);
    for (int bucket = 0; bucket < Planted; bucket++) begin
      key_t key = fresh_mac_key_at(0, bucket);
      keys.push_back(key);
      quick_raw_write(0, 0, bucket, 8'h00, mac_image(key, 0, 1, random_tep(), 2'd3));
    end
    settle_commands();
    first = offered_notices.size();

    // Credits at w + 201 and w + 601, none at w + 401 or w + 801, then w + 1000 and w + 1199
    set_age_interval(Interval);
    effect_edge = write_accept_edge + 2;
    age_interval_at(Interval, effect_edge + 2 * Interval);
    effect_edge += 2 * Interval;
    age_interval_at(Interval - 1, effect_edge + 2 * Interval);
    effect_edge += 2 * Interval;
    age_interval_at(0, effect_edge + 2 * Interval + Interval / 2);
    last_edge = write_accept_edge + 2;
    wait_cycles(Interval);

    // Step k comes after credit k, and within half an interval of it
    step = 0;
    for (int index = first; index < offered_notices.size(); index++) begin
      logic [95:0] word = offered_notices[index];
      key_t notice_key = mac_key(word[44:21], word[92:45]);
      longint seen = offered_edges[index];
      if (word[2:0] != NoticeAgeOut) begin
        continue;
      end
      if (step >= Planted || notice_key != keys[step] || word[5:3] != 3'd0) begin
        report_error($sformatf("AGE_OUT %s where the entry of index %0d was due", notice_text(word), step));
        step++;
        continue;
      end
      step++;
      if (mac_model.timer.credits_by(seen - 1) < step) begin
        report_error($sformatf("aging step %0d left its AGE_OUT at edge %0d, before its credit (%0d credits by then)",
                               step, seen, mac_model.timer.credits_by(seen - 1)));
      end
      if (mac_model.timer.credits_by(seen - Interval / 2) >= step) begin
        report_error($sformatf("aging step %0d left its AGE_OUT at edge %0d, over %0d edges after its credit", step,
                               seen, Interval / 2));
      end
    end
    if (step != mac_model.timer.credits_by(last_edge)) begin
      report_error($sformatf("%0d aging steps across the AGE_INTERVAL writes, %0d credits expected", step,
                             mac_model.timer.credits_by(last_edge)));
    end
    $display("aging restarts: %0d steps for %0d credits", step, mac_model.timer.credits_by(last_edge));
  endtask

  // A full notice FIFO and a full learn queue, with ntf_ready low while entries reach their maximum age
  task automatic test_full();
    logic [31:0] drops;
    int release_notice;
    int held;
    int previous_bucket;
    int previous_way;
    int age_outs;
    int first;
    start_up();
    for (int bucket = 0; bucket < 16; bucket++) begin
      for (int way = 0; way < MacWays; way++) begin
        if (bucket < 8 || way == 0) begin
          command(OpRawWrite, 0, mac_image(fresh_mac_key_at(way, bucket), 0, 1, random_tep(), 2'd3), way, bucket);
        end
      end
    end
    settle_commands();
    wait_cycles(20);
    first = offered_notices.size();

    // Learns of new keys with the notice port held off
    ntf_hold = 1;
    mac_mode = ModeFresh;
    mac_load = 2;
    arp_mode = ModePool;
    wait_cycles(4000);

    // Held by the full FIFO, every push so far is a learn in the FIFO, a queued push, or a drop. The FIFO's
    // output register and a learn that the engine has taken but not started may add a few to 256 and 16.
    mac_mode = ModeOff;
    wait_cycles(60);
    read_register(AddrCntQueueDrop, drops);
    held = mac_model.certain_push_count() - int'(drops);
    if (held < 256 + 16 || held > 256 + 16 + 4) begin
      report_error($sformatf("%0d pushes held with the FIFO full, expected 256 learns and 16 queued", held));
    end
    mac_mode = ModeFresh;
    set_age_interval(16);
    wait_cycles(600);
    read_register(AddrCntQueueDrop, drops);
    if (drops == 0) begin
      report_error("the learn queue never filled while the notice FIFO was full");
    end

    // Release. The aging steps waited for room behind a full FIFO, so at least 252 notices come first.
    release_notice = offered_notices.size();
    ntf_hold = 0;
    wait_cycles(800);
    for (int index = release_notice; index < offered_notices.size(); index++) begin
      if (offered_notices[index][2:0] == NoticeAgeOut) begin
        if (index - release_notice < 251) begin
          report_error($sformatf("first AGE_OUT after only %0d notices, so the FIFO was not full",
                                 index - release_notice));
        end
        break;
      end
    end
    // An aging step every 16 cycles outranks every learn, so aging stops once the planted indexes are passed
    // and the queue can drain.
    set_age_interval(0);
    ntf_ready_percent = 40;
    wait_cycles(2000);
    mac_mode = ModeOff;
    quiesce(1500);

    // Every entry at its maximum age left exactly one AGE_OUT, in index order and way order
    age_outs = 0;
    previous_bucket = -1;
    previous_way = -1;
    for (int index = first; index < offered_notices.size(); index++) begin
      logic [95:0] word = offered_notices[index];
      if (word[2:0] == NoticeAgeOut) begin
        int bucket = mac_bucket(int'(word[5:3]), mac_key(word[44:21], word[92:45]));
        if (bucket == previous_bucket && int'(word[5:3]) <= previous_way) begin
          report_error($sformatf("AGE_OUT notices of index %0d out of way order", bucket));
        end
        previous_bucket = bucket;
        previous_way = int'(word[5:3]);
        age_outs++;
      end
    end
    if (age_outs != 8 * MacWays + 8 || mac_model.age_out_count != 8 * MacWays + 8) begin
      report_error($sformatf("%0d age-out notices for %0d entries", age_outs, 8 * MacWays + 8));
    end

    // Each new key was pushed once: it was learned, dropped for a full bucket, or dropped at the full queue
    read_register(AddrCntQueueDrop, drops);
    if (mac_model.certain_push_count() != mac_model.kind_count[NoticeLearn] +
        mac_model.kind_count[NoticeLearnDrop] + int'(drops)) begin
      report_error($sformatf("%0d pushes, %0d learns, %0d bucket drops, %0d queue drops",
                             mac_model.certain_push_count(), mac_model.kind_count[NoticeLearn],
                             mac_model.kind_count[NoticeLearnDrop], drops));
    end
    $display("full: %0d pushes, %0d learns, %0d queue drops, %0d age-outs, %0d pushes held with the FIFO full",
             mac_model.certain_push_count(), mac_model.kind_count[NoticeLearn], drops, age_outs, held);
    final_checks();
  endtask

  // A key refused after a failed learn is learned once software frees a way of its buckets or writes it
  task automatic fill_buckets(input key_t key, output key_t occupants [$]);
    occupants.delete();
    for (int way = 0; way < MacWays; way++) begin
      key_t other = fresh_mac_key_at(way, mac_bucket(way, key));
      occupants.push_back(other);
      command(OpRawWrite, 0, mac_image(other, 1, 1, 13'(100 + way)), way, mac_bucket(way, key));
    end
    settle_commands();
  endtask

  task automatic fail_learn(input key_t key, input string what);
    int first = offered_notices.size();
    send_mac(key, 1, 13'h21);
    wait_cycles(150);
    if (count_offered(NoticeLearnDrop, key, first) != 1) begin
      report_error($sformatf("%s: no LEARN_DROP with every way of the buckets taken", what));
    end
    expect_register(AddrCntBucketFull, 32'(mac_model.bucket_full_count), {what, ": CNT_BUCKET_FULL"});
  endtask

  task automatic expect_lookup(input key_t key, input logic [12:0] dest, input string what);
    mac_seen.delete(key);
    send_mac(key, 0, 13'h0000);
    wait_cycles(12);
    if (!mac_seen.exists(key) || !mac_seen[key].hit || mac_seen[key].dest != dest) begin
      report_error($sformatf("%s: lookup does not give dest %0h", what, dest));
    end
  endtask

  task automatic failed_list_cases();
    key_t key;
    key_t occupants [$];
    int present_way;
    int free_way;
    int first;
    int last;

    // A RAW_WRITE of the zero image frees the last way, and the next miss learns into it
    key = fresh_mac_key();
    fill_buckets(key, occupants);
    fail_learn(key, "freed by RAW_WRITE");
    command(OpRawWrite, 0, '0, MacWays - 1, mac_bucket(MacWays - 1, key));
    settle_commands();
    first = offered_notices.size();
    for (int send = 0; send < 3; send++) begin
      send_mac(key, 1, 13'h21);
      wait_cycles(200);
    end
    mac_model.scan_key(key, present_way, free_way);
    if (count_offered(NoticeLearn, key, first) != 1 || present_way != MacWays - 1) begin
      report_error($sformatf("freed by RAW_WRITE: %0d LEARN notices, key in way %0d, expected 1 in way %0d",
                             count_offered(NoticeLearn, key, first), present_way, MacWays - 1));
    end
    expect_lookup(key, 13'h21, "freed by RAW_WRITE");

    // A DELETE frees way 1 and an INSERT puts the key there, so a packet from another endpoint moves it
    key = fresh_mac_key();
    fill_buckets(key, occupants);
    fail_learn(key, "freed by DELETE");
    command(OpDelete, 0, mac_image(occupants[1], 0, 0, 0));
    command(OpInsert, 0, mac_image(key, 0, 1, 13'h21));
    settle_commands();
    mac_model.scan_key(key, present_way, free_way);
    if (present_way != 1) begin
      report_error($sformatf("freed by DELETE: the INSERT put the key in way %0d, expected 1", present_way));
    end
    first = offered_notices.size();
    for (int send = 0; send < 3; send++) begin
      send_mac(key, 1, 13'h22);
      wait_cycles(200);
    end
    last = last_offered(key, first);
    if (count_offered(NoticeMove, key, first) != 1 || last < 0 || offered_notices[last][20:8] != 13'h22) begin
      report_error($sformatf("freed by DELETE: %0d MOVE notices to endpoint 22, expected 1",
                             count_offered(NoticeMove, key, first)));
    end
    expect_lookup(key, 13'h22, "freed by DELETE");

    // A RAW_WRITE of the key over another key's entry frees nothing, yet the key is in the table to move
    key = fresh_mac_key();
    fill_buckets(key, occupants);
    fail_learn(key, "written over an occupant");
    command(OpRawWrite, 0, mac_image(key, 0, 1, 13'h21), 2, mac_bucket(2, key));
    settle_commands();
    first = offered_notices.size();
    send_mac(key, 1, 13'h22);
    wait_cycles(200);
    last = last_offered(key, first);
    if (last < 0 || offered_notices[last][2:0] != NoticeMove || offered_notices[last][20:8] != 13'h22) begin
      report_error("written over an occupant: no MOVE to endpoint 22");
    end
    expect_lookup(key, 13'h22, "written over an occupant");
  endtask

  // Learning cases: local to remote move, static entries, learning off, merged pushes, a move beside a
  // refresh, software racing a learn,
  // and the failed list ended by software writes
  task automatic test_learn();
    key_t local_key;
    key_t static_key;
    key_t quiet_key;
    key_t merge_key;
    key_t split_key;
    key_t refresh_key;
    key_t race_key;
    int present_way;
    int free_way;
    int first;
    int last;
    start_up();
    mac_pool_percent = 0;
    mac_mode = ModePool;
    arp_mode = ModePool;

    // A dynamic local entry moves behind a tunnel endpoint
    local_key = fresh_mac_key();
    command(OpInsert, 0, mac_image(local_key, 0, 0, 13'd5));
    settle_commands();
    first = offered_notices.size();
    send_mac(local_key, 1, 13'd7);
    wait_cycles(150);
    last = last_offered(local_key, first);
    if (last < 0 || offered_notices[last][2:0] != NoticeMove || offered_notices[last][20:8] != 13'd7 ||
        !offered_notices[last][7]) begin
      report_error("local entry was not moved to endpoint 7");
    end
    send_mac(local_key, 0, 13'h0000);

    // A static entry never learns
    static_key = fresh_mac_key();
    command(OpInsert, 0, mac_image(static_key, 1, 1, 13'd9));
    settle_commands();
    first = offered_notices.size();
    send_mac(static_key, 1, 13'd11);
    send_idle(3);
    send_mac(static_key, 1, 13'd12);
    wait_cycles(150);
    if (last_offered(static_key, first) >= 0) begin
      report_error("a packet changed a static entry");
    end

    // Learning off, then on
    set_learn_enable(0);
    quiet_key = fresh_mac_key();
    first = offered_notices.size();
    send_mac(quiet_key, 1, 13'd3);
    send_idle(5);
    send_mac(quiet_key, 1, 13'd3);
    wait_cycles(150);
    if (last_offered(quiet_key, first) >= 0) begin
      report_error("a packet learned with CTRL.LEARN_EN 0");
    end
    set_learn_enable(1);
    send_mac(quiet_key, 1, 13'd3);
    wait_cycles(150);
    if (count_offered(NoticeLearn, quiet_key, first) != 1) begin
      report_error("no learn after CTRL.LEARN_EN returned to 1");
    end

    // Pushes of one key in consecutive cycles merge
    merge_key = fresh_mac_key();
    first = offered_notices.size();
    send_mac(merge_key, 1, 13'd3);
    send_mac(merge_key, 1, 13'd3);
    send_mac(merge_key, 1, 13'd3);
    wait_cycles(150);
    if (count_offered(NoticeLearn, merge_key, first) != 1 || count_offered(NoticeMove, merge_key, first) != 0) begin
      report_error("three pushes of one key in consecutive cycles did not leave one LEARN");
    end
    split_key = fresh_mac_key();
    first = offered_notices.size();
    send_mac(split_key, 1, 13'd3);
    send_mac(split_key, 1, 13'd4);
    wait_cycles(150);
    last = last_offered(split_key, first);
    if (last < 0 || offered_notices[last][20:8] != 13'd4) begin
      report_error("pushes of endpoints 3 then 4 did not end at 4");
    end
    send_mac(split_key, 0, 13'h0000);

    // A move pushed while a refresh of the same key is queued or in progress
    refresh_key = fresh_mac_key();
    send_mac(refresh_key, 1, 13'd5);
    wait_cycles(150);
    mac_model.scan_key(refresh_key, present_way, free_way);
    if (present_way < 0) begin
      report_error("key for the refresh cases was not learned");
    end else begin
      for (int gap = 1; gap <= 24; gap++) begin
        command(OpRawWrite, 0, mac_image(refresh_key, 0, 1, 13'd5, 2'd1), present_way,
                mac_bucket(present_way, refresh_key));
        settle_commands();
        first = offered_notices.size();
        // Learns of new keys first keep the engine busy, so that both pushes meet in the queue.
        if (gap % 2 == 0) begin
          send_mac(fresh_mac_key(), 1, random_tep());
          send_mac(fresh_mac_key(), 1, random_tep());
          send_idle(2);
        end
        send_mac(refresh_key, 1, 13'd5);
        send_idle(gap - 1);
        send_mac(refresh_key, 1, 13'd7);
        wait_cycles(200);
        last = last_offered(refresh_key, first);
        if (last < 0 || offered_notices[last][2:0] != NoticeMove || offered_notices[last][20:8] != 13'd7) begin
          report_error($sformatf("move pushed %0d cycles after a refresh was lost", gap));
        end
        send_mac(refresh_key, 0, 13'h0000);
        wait_cycles(20);
      end
    end

    // The reverse order: the latest packet decides, so the entry ends at endpoint 5.
    for (int gap = 1; gap <= 8; gap++) begin
      command(OpRawWrite, 0, mac_image(refresh_key, 0, 1, 13'd5, 2'd1), present_way,
              mac_bucket(present_way, refresh_key));
      settle_commands();
      first = offered_notices.size();
      send_mac(refresh_key, 1, 13'd7);
      send_idle(gap - 1);
      send_mac(refresh_key, 1, 13'd5);
      wait_cycles(200);
      last = last_offered(refresh_key, first);
      if (last >= 0 && offered_notices[last][20:8] != 13'd5) begin
        report_error($sformatf("move then refresh %0d cycles apart did not end at endpoint 5", gap));
      end
      send_mac(refresh_key, 0, 13'h0000);
      wait_cycles(20);
    end

    // A software insert races a learn of the same key, and the last notice decides the answer
    for (int gap = 0; gap < 14; gap++) begin
      race_key = fresh_mac_key();
      first = offered_notices.size();
      fork
        command(OpInsert, 0, mac_image(race_key, 0, 1, 13'd9));
        begin
          wait_cycles(14 + 2 * gap);
          send_mac(race_key, 1, 13'd7);
        end
      join
      wait_cycles(120);
      last = last_offered(race_key, first);
      if (last < 0) begin
        report_error("no notice in the insert and learn race");
      end else begin
        mac_seen.delete(race_key);
        send_mac(race_key, 0, 13'h0000);
        wait_cycles(12);
        if (!mac_seen.exists(race_key) || !mac_seen[race_key].hit ||
            mac_seen[race_key].dest != offered_notices[last][20:8]) begin
          report_error($sformatf("race %0d: lookup does not give dest %0d of the last notice", gap,
                                 offered_notices[last][20:8]));
        end
      end
      command(OpDelete, 0, mac_image(race_key, 0, 0, 0));
    end
    failed_list_cases();
    aging_restart_cases();
    quiesce();
    final_checks();
  endtask

  // Register map and software commands
  task automatic read_write_cycles(input logic [11:0] address, input logic [31:0] value,
                                   output logic [31:0] read_value);
    bit read_done = 0;
    bit write_done = 0;
    bit address_taken = 0;
    bit data_taken = 0;
    bit read_taken = 0;
    int waited = 0;
    axi_to_drive();
    axi_awvalid = 1;
    axi_awaddr = address;
    axi_wvalid = 1;
    axi_wdata = value;
    axi_wstrb = 4'hF;
    axi_bready = 1;
    axi_arvalid = 1;
    axi_araddr = address;
    axi_rready = 1;
    while (!(read_done && write_done) && waited < axi_timeout) begin
      bit aw_now;
      bit w_now;
      bit ar_now;
      bit b_now;
      bit r_now;
      #(period_ns);
      aw_now = axi_awvalid && axi_awready;
      w_now = axi_wvalid && axi_wready;
      ar_now = axi_arvalid && axi_arready;
      b_now = axi_bready && axi_bvalid && address_taken && data_taken;
      r_now = axi_rready && axi_rvalid && read_taken;
      if (r_now) begin
        read_value = axi_rdata;
      end
      @(posedge axi_clk);
      address_taken |= aw_now;
      data_taken |= w_now;
      read_taken |= ar_now;
      write_done |= b_now;
      read_done |= r_now;
      #(period_ns * 0.5);
      if (address_taken) begin
        axi_awvalid = 0;
      end
      if (data_taken) begin
        axi_wvalid = 0;
      end
      if (read_taken) begin
        axi_arvalid = 0;
      end
      if (write_done) begin
        axi_bready = 0;
      end
      if (read_done) begin
        axi_rready = 0;
      end
      waited++;
    end
    if (!(read_done && write_done)) begin
      report_error("read and write in one cycle did not both complete");
    end
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_bready = 0;
    axi_rready = 0;
  endtask


  task automatic test_commands();
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    key_t first_key;
    key_t full_key;
    key_t busy_key;
    key_t arp_first;
    key_t arp_full;
    int first;
    sw_command record;
    logic [31:0] status;
    logic [127:0] wide;
    start_up();
    mac_pool_percent = 50;
    arp_pool_percent = 50;
    mac_mode = ModePool;
    arp_mode = ModePool;

    // Strobes, undefined bits, read-only registers, unmapped addresses
    axi_write(AddrData0, 32'hAABB_CCDD, 4'b0101, response, completed);
    expect_register(AddrData0, 32'h00BB_00DD, "DATA0 after a write of bytes 0 and 2");
    axi_write(AddrData0, 32'h1122_3344, 4'b1010, response, completed);
    expect_register(AddrData0, 32'h11BB_33DD, "DATA0 after a write of bytes 1 and 3");
    write_register(AddrData3Word, 32'hFFFF_FFFF);
    expect_register(AddrData3Word, 32'h001F_FFFF, "DATA3 upper bits");
    write_register(AddrCtrl, 32'hFFFF_FFFF);
    expect_register(AddrCtrl, 32'h1, "CTRL undefined bits");
    axi_write(AddrAgeInterval, 32'h1234_5678, 4'b0001, response, completed);
    mac_model.set_aging(32'h78, edge_count);
    mac_model.timer.write(32'h78, write_accept_edge + 2);
    expect_register(AddrAgeInterval, 32'h0000_0078, "AGE_INTERVAL low byte");
    set_age_interval(0);
    write_register(AddrSensorCtrl, 32'hFFFF_FFFF);
    expect_register(AddrSensorCtrl, 32'h03FF_0003, "SENSOR_CTRL undefined bits");
    write_register(AddrSensorCtrl, 32'h0);
    for (int index = 0; index < 9; index++) begin
      logic [11:0] address;
      case (index)
        0: address = AddrId;
        1: address = AddrStatus;
        2: address = AddrCmdStatus;
        3: address = AddrResult0;
        4: address = AddrCntLearn;
        5: address = AddrCntCorrected;
        6: address = AddrErrLog;
        7: address = AddrSensorStatus;
        default: address = AddrResult0 + 12'h00C;
      endcase
      read_register(address, data);
      write_register(address, ~data);
      expect_register(address, data, "read-only register after a write");
    end
    expect_register(12'h003, IdValue, "ID with address bits [1:0] set");
    expect_unmapped(12'h018);
    expect_unmapped(12'h01C);
    expect_unmapped(12'h05C);
    expect_unmapped(12'h068);
    expect_unmapped(12'h100);
    expect_unmapped(12'hFFC);

    // MAC commands
    first_key = fresh_mac_key();
    add_mac_pool(first_key, 0, 13'h0000);
    first = offered_notices.size();
    command(OpInsert, 0, mac_image(first_key, 0, 1, 13'd100));
    wait_cycles(16);
    if (offered_notices.size() != first + 1) begin
      report_error("the insert's notice did not follow its completion at once");
    end
    expect_register(AddrCmd, {24'h0, 4'h0, OpInsert}, "CMD reads back");
    command(OpInsert, 0, mac_image(first_key, 0, 0, 13'd101));
    command(OpSearch, 0, mac_image(first_key, 1, 1, 13'd0));
    command(OpSearch, 0, mac_image(fresh_mac_key(), 0, 0, 0));
    command(OpDelete, 0, mac_image(first_key, 0, 0, 0));
    command(OpDelete, 0, mac_image(first_key, 0, 0, 0));
    command(OpInsert, 0, mac_image(first_key, 1, 1, 13'd102, 2'd3));

    // A full bucket, one way of it uncorrectable
    full_key = fresh_mac_key();
    add_mac_pool(full_key, 0, 13'h0000);
    for (int way = 0; way < MacWays; way++) begin
      int bucket = mac_bucket(way, full_key);
      command(OpRawWrite, 0, mac_image(fresh_mac_key_at(way, bucket), 1, 1, 13'(way)), way, bucket,
              way == 2 ? 8'h03 : 8'h00);
    end
    mac_model.engine_read_key(full_key);
    command(OpInsert, 0, mac_image(full_key, 0, 1, 13'd50));
    for (int way = 0; way < MacWays; way++) begin
      mac_model.engine_read_index(mac_bucket(way, full_key));
      command(OpRawRead, 0, '0, way, mac_bucket(way, full_key));
    end
    command(OpRawWrite, 0, mac_image(full_key, 0, 1, 13'd51), 2, mac_bucket(2, full_key));
    command(OpInsert, 0, mac_image(full_key, 0, 1, 13'd52));

    // Bad commands do nothing
    for (int way = MacWays; way < 8; way++) begin
      command(OpRawRead, 0, '0, way, 5);
      command(OpRawWrite, 0, mac_image(fresh_mac_key(), 0, 1, 13'd1), way, 5);
    end
    command(4'd0, 0, mac_image(full_key, 0, 0, 0));
    command(4'd6, 0, mac_image(full_key, 0, 0, 0));
    command(4'd7, 1, mac_image(full_key, 0, 0, 0));
    command(4'd15, 0, mac_image(full_key, 0, 0, 0));

    // A CMD write while busy starts nothing, and DATA written then leaves the running command alone
    busy_key = fresh_mac_key();
    add_mac_pool(busy_key, 0, 13'h0000);
    mac_load = 7;
    record = new_command(OpInsert, 0, 0, 0, 8'h00, mac_image(busy_key, 0, 1, 13'd60));
    for (int index = 0; index < 4; index++) begin
      write_register(AddrData0 + 12'(4 * index), image_word(record.image, index));
    end
    mac_model.issue(record, edge_count);
    write_register(AddrCmd, command_word(record));
    write_register(AddrCmd, {24'h000000, 4'h0, OpDelete});
    read_register(AddrCmdStatus, status);
    if (!status[0]) begin
      report_error("the insert finished before the second CMD write, so the busy case was not reached");
    end
    write_register(AddrData0, 32'hFFFF_FFFF);
    while (status[0]) begin
      read_register(AddrCmdStatus, status);
    end
    last_completion = status;
    for (int index = 0; index < 4; index++) begin
      read_register(AddrResult0 + 12'(4 * index), data);
      wide[32 * index +: 32] = data;
    end
    mac_model.complete(record, status[3:1], int'(status[6:4]), int'(status[17:7]), wide[116:0]);
    expect_register(AddrCmd, {24'h000000, 4'h0, OpDelete}, "CMD after a write while busy");
    settle_commands();
    if (count_offered(NoticeSwDelete, busy_key, 0) != 0) begin
      report_error("a CMD write while busy ran");
    end
    mac_load = 4;

    // ARP commands leave no notices
    first = offered_notices.size();
    arp_first = fresh_arp_key();
    arp_pool.push_back(arp_request(arp_first));
    command(OpInsert, 1, arp_image(arp_first, 48'h0200_0000_0001));
    command(OpInsert, 1, arp_image(arp_first, 48'h0200_0000_0002));
    command(OpSearch, 1, arp_image(arp_first, 48'h0));
    command(OpRawRead, 1, '0, 0, arp_bucket(0, arp_first));
    command(OpRawRead, 1, '0, 2, 0);
    command(OpRawWrite, 1, arp_image(fresh_arp_key(), 48'h1), 3, 0);
    arp_full = fresh_arp_key();
    arp_pool.push_back(arp_request(arp_full));
    for (int way = 0; way < ArpWays; way++) begin
      command(OpRawWrite, 1, arp_image(fresh_arp_key_at(way, arp_bucket(way, arp_full)), random_mac()), way,
              arp_bucket(way, arp_full));
    end
    command(OpInsert, 1, arp_image(arp_full, 48'h0200_0000_0003));
    command(OpDelete, 1, arp_image(arp_first, 48'h0));
    command(OpDelete, 1, arp_image(arp_first, 48'h0));
    command(OpSearch, 1, arp_image(arp_first, 48'h0));
    wait_cycles(40);
    if (offered_notices.size() != first) begin
      report_error("an ARP command left a notice");
    end

    // A read and a write of one register accepted together return the old or the new value
    write_register(AddrData1Word, 32'h0000_1111);
    read_write_same_cycle(AddrData1Word, 32'h0000_2222, data);
    if (data != 32'h0000_1111 && data != 32'h0000_2222) begin
      report_error($sformatf("read beside a write of DATA1 returned %h", data));
    end
    expect_register(AddrData1Word, 32'h0000_2222, "DATA1 after the write response");
    expect_counters("after the commands");
    wait_cycles(200);
    quiesce();
    final_checks();
  endtask


  // Run selection, watchdog and verdict
  initial begin
    string test_name;
    int seed = 1;
    longint start_edge;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end else begin
      void'($urandom(1));
    end
    trace_notices = $test$plusargs("trace_notices");
    trace_answers = $test$plusargs("trace_answers");
    build_tables();
    check_examples();
    start_edge = edge_count;
    case (test_name)
      "workload": test_workload();
      "resets_core": test_resets_core();
      "resets_axi": test_resets_axi();
      "sensor": test_sensor();
      "ecc": test_ecc();
      "aging": test_aging();
      "full": test_full();
      "learn": test_learn();
      "commands": test_commands();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE lookup_latency_cycles %0d", latency_max);
    $display("run %s: %0d MAC and %0d ARP answers, %0d notices, %0d edges", test_name, mac_answers, arp_answers,
             notices_taken, edge_count);
    if (discarded_lookups > 0) begin
      $display("run %s: %0d lookups just before a core reset left unexplained by the notices it cleared",
               test_name, discarded_lookups);
    end
    finish_run();
  end

  function automatic void finish_run();
    if (error_count == 0 && mac_answers + arp_answers > 0) begin
      $display("BENCH PASS");
    end else begin
      if (mac_answers + arp_answers == 0) begin
        $display("BENCH FAIL: no lookup was answered");
      end
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin
    longint limit = 400000;
    void'($value$plusargs("watchdog=%d", limit));
    forever begin
      @(tick);
      if (edge_count > limit) begin
        report_error($sformatf("watchdog: run passed %0d edges", limit));
        finish_run();
      end
      if (stop_requested) begin
        $display("BENCH FAIL: too many errors, stopping after edge %0d", edge_count);
        finish_run();
      end
    end
  end

endmodule
