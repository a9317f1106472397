// Self-checking top-level testbench of the jet tagger
module tagger_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] ADDR_CAP = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_DROPS = 16'h0003;
  localparam logic [15:0] ADDR_WMEM = 16'h1000;

  localparam int MAX_JETS = 1024;
  localparam int SET_MAIN = 0;
  localparam int SET_EDGE = 1;
  localparam int SET_FLAT = 2;
  localparam int SET_PAD = 3;
  localparam int SETS = 4;
  localparam int SRAM_ROWS = 64;
  localparam int SCRATCH_ROW = 63;
  localparam int CFG_TIMEOUT = 400;
  localparam real CFG_PERIOD = 10.0;
  localparam real DRIVE_DELAY = 0.2;
  localparam int HOLD_MAX = 10;
  localparam int ERROR_PRINTS = 30;

  // status bits
  localparam int BUSY = 0;
  localparam int OVERRUN = 1;
  localparam int PROTOCOL = 2;
  localparam int REFUSED = 3;

  // ports
  logic clk;
  logic rst_n;
  logic cin_valid;
  logic cin_first;
  logic [147:0] cin_data;
  logic tag_valid;
  logic [7:0] tag_jet;
  logic [31:0] tag_score;
  logic cfg_clk;
  logic cfg_rst_n;
  logic cfg_req;
  logic cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  tagger dut (
    .clk(clk),
    .rst_n(rst_n),
    .cin_valid(cin_valid),
    .cin_first(cin_first),
    .cin_data(cin_data),
    .tag_valid(tag_valid),
    .tag_jet(tag_jet),
    .tag_score(tag_score),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  string cases_dir;
  int seed;
  real period_ns;
  real cfg_phase;

  // capability
  int lanes;
  int interval;
  int latency;

  // vectors
  logic [595:0] jet_vec [SETS][MAX_JETS];
  logic [35:0] score_vec [SETS][MAX_JETS];
  logic [259:0] image_vec [SETS][SRAM_ROWS];
  logic [595:0] jet_file [MAX_JETS];
  logic [35:0] score_file [MAX_JETS];
  logic [259:0] image_file [SRAM_ROWS];
  int set_size [SETS];

  // SRAM rows known to hold what the last image load wrote
  logic [255:0] sram_row [SRAM_ROWS];
  bit sram_known [SRAM_ROWS];

  // errors
  int errors = 0;
  int watchdog_limit = 100000;

  // reference model state
  int clk_edge = 0;
  int cin_case;
  bit junk_idle;
  bit checks_on = 1'b0;
  bit cfg_checks_on = 1'b0;
  bit model_enable;
  bit ctrl_window;
  bit window_tentative;
  bit in_jet;
  int jet_beats;
  int jet_start;
  int jet_number;
  int jet_case;
  bit jet_ok;
  bit jet_optional;
  bit have_reference;
  int reference_start;
  int next_number;
  int overrun_drops;
  int protocol_drops;
  bit overrun_flag;
  bit protocol_flag;
  bit refused_flag;
  int jets_started;
  int overrun_events;
  int protocol_events;
  int flushed;

  typedef struct {
    int number;
    int case_id;
    int last_beat;
    int due;
    bit optional;
  } result_t;

  result_t pending [$];

  // result statistics
  int results_seen;
  int latency_min;
  int latency_max;
  bit cut_seen;
  int cut_number;
  bit measure_spacing;
  int spacing_previous;
  int spacing_min;
  int spacing_max;
  int spacing_count;

  // register port statistics
  int cfg_to_ack;
  int cfg_total;
  realtime cfg_ack_time;
  realtime cfg_request_time;
  realtime core_reset_time;
  realtime core_release_time;
  realtime swept_sample_time;
  realtime swept_ack_rise;
  bit ctrl_write_order [$];
  realtime cfg_end_time;
  bit cfg_prev_ack;
  logic cfg_req_sampled;
  logic cfg_reset_sampled;
  int cfg_reset_recent;

  // errors and the end of a run
  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR edge %0d: %s", clk_edge, message);
  endfunction

  function automatic void abort_run(string message);
    fail(message);
    $display("BENCH FAIL: %0d errors, run stopped", errors);
    $finish;
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The cfg_clk phase moves with the seed so that the crossings meet the
  // clk edges at different points from run to run.
  initial begin
    cfg_clk = 1'b0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    cfg_phase = 1.13 + 0.07 * (seed % 13);
    #(cfg_phase);
    forever begin
      #(CFG_PERIOD / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  // vector access
  function automatic int make_case(int set, int index);
    return set * MAX_JETS + index;
  endfunction

  function automatic logic [147:0] jet_beat(int case_id, int beat);
    logic [595:0] jet;
    jet = jet_vec[case_id / MAX_JETS][case_id % MAX_JETS];
    return jet[148 * beat +: 148];
  endfunction

  function automatic logic [31:0] expected_score(int case_id);
    return score_vec[case_id / MAX_JETS][case_id % MAX_JETS][31:0];
  endfunction

  // The arrays are filled with a marker above the line width first, so a
  // missing file or a short line count shows as marked entries.
  task automatic read_set(int set, string name);
    string path;
    int count;

    for (int i = 0; i < MAX_JETS; i++) begin
      jet_file[i] = {4'hf, 592'b0};
      score_file[i] = {4'hf, 32'b0};
    end
    for (int r = 0; r < SRAM_ROWS; r++)
      image_file[r] = {4'hf, 256'b0};

    path = {cases_dir, "/", name, "/jets.hex"};
    $readmemh(path, jet_file);
    path = {cases_dir, "/", name, "/expect.hex"};
    $readmemh(path, score_file);
    path = {cases_dir, "/", name, "/sram.hex"};
    $readmemh(path, image_file);

    count = 0;
    while (count < MAX_JETS && jet_file[count][595:592] == 4'h0)
      count++;
    if (count == 0)
      abort_run($sformatf("no jets read from %s/%s", cases_dir, name));
    for (int i = 0; i < count; i++)
      if (score_file[i][35:32] != 4'h0)
        abort_run($sformatf("set %s: expect.hex shorter than jets.hex (%0d jets)", name, count));
    if (score_file[count][35:32] == 4'h0)
      abort_run($sformatf("set %s: expect.hex longer than jets.hex (%0d jets)", name, count));
    for (int r = 0; r < SRAM_ROWS; r++)
      if (image_file[r][259:256] != 4'h0)
        abort_run($sformatf("set %s: sram.hex has fewer than 64 rows", name));

    for (int i = 0; i < MAX_JETS; i++) begin
      jet_vec[set][i] = jet_file[i];
      score_vec[set][i] = score_file[i];
    end
    for (int r = 0; r < SRAM_ROWS; r++)
      image_vec[set][r] = image_file[r];
    set_size[set] = count;
  endtask

  // padding-first jets, written by tb/gen_padding_jets.py
  task automatic fill_padding_set();
    jet_vec[SET_PAD][0] = 596'h000000000715b25002003d83001804affc016dbbe460113b6813009c000000000ff9f5c0550000000000c2b9c035d095f582473cc014144c1b64e1218cc3970e6280ffc8efc000000000;
    score_vec[SET_PAD][0] = 36'hf9f3d2d2;
    jet_vec[SET_PAD][1] = 596'h0000000007fcfe90089f004d0074000000000421a3002af1a46101baf543f81200000000000000000004047a808140000000010a738436f1fd01c3941f77ea25327fff09436000000000;
    score_vec[SET_PAD][1] = 36'h47d52c34;
    jet_vec[SET_PAD][2] = 596'h0000000000e6fbd001c853d780203b810801a9cf81600f8febf20114000000001beb0140a71c479605c0000000000794028358bd10302b33f30462c2000000000100c14a0fc000000000;
    score_vec[SET_PAD][2] = 36'hf3d1f3f3;
    jet_vec[SET_PAD][3] = 596'h64de6801580000000009006f80ba000000000000000000000000000014e6a827ec73e6416b00000000000000000009aa5b0ba601cedc871c1b08072780000000001506a1e6c000000000;
    score_vec[SET_PAD][3] = 36'h122e387f;
    jet_vec[SET_PAD][4] = 596'h000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000001004010b4600afb8c410000000004faff05fc67cbfeba66000000000;
    score_vec[SET_PAD][4] = 36'hc7ffecff;
    jet_vec[SET_PAD][5] = 596'h00000000000000000008780d803200000000083d7d000e7e64a800a0000000000000000000c267ba0318000000002039fe81f80000000007fd8580b24fd7fc0a24000000000000000000;
    score_vec[SET_PAD][5] = 36'h010de10b;
    jet_vec[SET_PAD][6] = 596'ha7173e000a2fcb000080000000000000000005d75540060000000000000000000000000000000000000000000000000000000000000000000000000000000000000fa4706c8000000000;
    score_vec[SET_PAD][6] = 36'h1953f164;
    jet_vec[SET_PAD][7] = 596'h000000000000000000303bb58004c73c8c0060000000000000000002735e20022fe70ac01200000000000000000000000000000000000000000000000000000000000000000000000000;
    score_vec[SET_PAD][7] = 36'h2a49c3df;
    jet_vec[SET_PAD][8] = 596'h0000000007ec405006af0630003c0000000003e973002630c82d02abfabea021c7e0fd41c30000000000000000002f9bc991200000000000000000000000000002ff7fc4e0a000000000;
    score_vec[SET_PAD][8] = 36'hecbdecf4;
    jet_vec[SET_PAD][9] = 596'h000718002800000000009a25801c00000000000000000050248200dc00000000105f2240db000000000000000000000000000040ff74277000000000000000000103c5c8ab0000000000;
    score_vec[SET_PAD][9] = 36'h30f90e25;
    jet_vec[SET_PAD][10] = 596'h0000000002623fc007800000000041b22c05c0000000001efc1e040800000000000000000083d9661490000000000f7ffb8b3a0000000000000000000000000000000000000000000000;
    score_vec[SET_PAD][10] = 36'h200d1a39;
    jet_vec[SET_PAD][11] = 596'h00b91800500000000010e25300420000000000000000001fc3c501e8000000000000000000000000000000000000000000000042cfc829100000000000000000007ec0208da000000000;
    score_vec[SET_PAD][11] = 36'h1ef61d47;
    jet_vec[SET_PAD][12] = 596'h0000000002e57c00004000000000b48f200030000000005f5c67002bf365b00237e61900131ee122010ef202f00cc000000001bf708c0960000000004f87f404d5ff24d82ea000000000;
    score_vec[SET_PAD][12] = 36'h35c1fffe;
    jet_vec[SET_PAD][13] = 596'h004f6a0008000000000f91b800027e6ec0003ffa8320024d583a001bfb40a8010002f8400900000000000740b00847fc12805a030fa4050012fe603f8053f90440000000000000000000;
    score_vec[SET_PAD][13] = 36'h050ac8ee;
    jet_vec[SET_PAD][14] = 596'h392f84002000000000000000000000df5400d000000000000000000300ff6003200000000000000000000000000000000000003f5108082dd27aa05e80000000006f5e78378000000000;
    score_vec[SET_PAD][14] = 36'he7def0f5;
    jet_vec[SET_PAD][15] = 596'h813a2e01a20a75201b00000000007ec0540cb0000000000000000000000000000000000000415fb04141174db2580000000000000000000000000000215cc17370000000000000000000;
    score_vec[SET_PAD][15] = 36'h3cbf324a;
    jet_vec[SET_PAD][16] = 596'h9affc00009118740004000000000000000000f9c8c60008000000002fa6028002bca140002c06fc20027f9c1f002000000000100e06c0200000000000fa3ff00c47b40f0086000000000;
    score_vec[SET_PAD][16] = 36'h38fbd2e9;
    jet_vec[SET_PAD][17] = 596'h1d969c0141f8ba100fc0000000003bc0a805f0000000000000000000000000000ff112829700de201af10630415bc0000000007f7c6c96ce0ae24820302bc36c597e9eeca36000000000;
    score_vec[SET_PAD][17] = 36'hb5d5d001;
    jet_vec[SET_PAD][18] = 596'ha5c71c000e2b3bd00089e9b9800849bb64008827002005924b77003b9418e8028000000000070eb200c2f5beb0080000000000000000000000000000000000000081405854a000000000;
    score_vec[SET_PAD][18] = 36'hc87fc235;
    jet_vec[SET_PAD][19] = 596'h1d901400080000000036924c80020000000005d686c0008000000000000000001856f14005000000000000000000109bc780260000000000000000000000000000000000000000000000;
    score_vec[SET_PAD][19] = 36'h56beeae4;
    jet_vec[SET_PAD][20] = 596'h0000000000000000000000000000000000000c01f400d4c1036e07d7803bc0468000000000a177422ed0000000000000000001408ed4a8c405fbc76e0000000000000000000000000000;
    score_vec[SET_PAD][20] = 36'h9729e10b;
    set_size[SET_PAD] = 21;
  endtask
  // end of padding-first jets

  // constituent stream driver
  task automatic drive_beat(bit first, logic [147:0] data, int case_id);
    @(negedge clk);
    cin_valid <= 1'b1;
    cin_first <= first;
    cin_data <= data;
    cin_case <= case_id;
  endtask

  function automatic logic [147:0] random_data();
    return 148'({$urandom, $urandom, $urandom, $urandom, $urandom});
  endfunction

  task automatic drive_idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      cin_valid <= 1'b0;
      cin_first <= junk_idle ? 1'($urandom) : 1'b0;
      cin_data <= junk_idle ? random_data() : '0;
      cin_case <= -1;
    end
  endtask

  task automatic send_jet(int case_id);
    for (int k = 0; k < 4; k++)
      drive_beat(k == 0, jet_beat(case_id, k), case_id);
  endtask

  // one jet, then idle until the next start is due
  task automatic send_spaced(int case_id, int spacing);
    send_jet(case_id);
    drive_idle(spacing - 4);
  endtask

  task automatic send_stream(int set, int first_index, int count, int spacing);
    for (int n = 0; n < count; n++)
      send_spaced(make_case(set, (first_index + n) % set_size[set]), spacing);
  endtask

  // reference model of admission, numbering and drops
  function automatic int saturate(int count);
    return (count < 'hffff) ? count + 1 : 'hffff;
  endfunction

  function automatic void model_reset();
    flushed = flushed + pending.size() + (in_jet ? 1 : 0);
    model_enable = 1'b0;
    in_jet = 1'b0;
    jet_beats = 0;
    have_reference = 1'b0;
    next_number = 0;
    overrun_drops = 0;
    protocol_drops = 0;
    overrun_flag = 1'b0;
    protocol_flag = 1'b0;
    refused_flag = 1'b0;
    pending.delete();
  endfunction

  function automatic void drop_for_protocol();
    in_jet = 1'b0;
    if (!jet_ok)
      fail("bench: a jet dropped for overrun also broke the beat rule, which the interface leaves open");
    protocol_drops = saturate(protocol_drops);
    protocol_events++;
    protocol_flag = 1'b1;
  endfunction

  function automatic void start_jet();
    if (ctrl_window && !window_tentative)
      fail("bench: a jet started while a CTRL write was in flight");
    jet_optional = ctrl_window;
    jet_number = next_number;
    next_number = (next_number + 1) % 256;
    jet_ok = !have_reference || (clk_edge - reference_start >= interval);
    jet_start = clk_edge;
    jet_case = cin_case;
    jet_beats = 1;
    in_jet = 1'b1;
    jets_started++;
    if (!jet_ok) begin
      overrun_drops = saturate(overrun_drops);
      overrun_events++;
      overrun_flag = 1'b1;
    end
  endfunction

  function automatic void finish_jet();
    result_t result;
    in_jet = 1'b0;
    if (jet_ok) begin
      have_reference = 1'b1;
      reference_start = jet_start;
      if (jet_case < 0)
        fail("bench: an accepted jet carries no vector");
      result.number = jet_number;
      result.case_id = jet_case;
      result.last_beat = clk_edge;
      result.due = clk_edge + latency;
      result.optional = jet_optional;
      pending.push_back(result);
    end
  endfunction

  always @(posedge clk) begin
    clk_edge = clk_edge + 1;
    if (clk_edge == watchdog_limit)
      abort_run($sformatf("watchdog at %0d clk cycles", watchdog_limit));

    if (rst_n !== 1'b1) begin
      model_reset();
    end else if (cin_valid === 1'b1 && cin_first === 1'b1) begin
      if (in_jet)
        drop_for_protocol();
      if (model_enable || ctrl_window)
        start_jet();
    end else if (cin_valid === 1'b1) begin
      if (in_jet) begin
        jet_beats++;
        if (jet_beats == 4)
          finish_jet();
      end else if (model_enable) begin
        protocol_flag = 1'b1;
      end
    end else if (in_jet) begin
      drop_for_protocol();
    end
  end

  // tag stream checker
  function automatic void record_spacing();
    int gap;
    if (spacing_previous >= 0) begin
      gap = clk_edge - spacing_previous;
      spacing_count++;
      if (gap < spacing_min)
        spacing_min = gap;
      if (gap > spacing_max)
        spacing_max = gap;
    end
    spacing_previous = clk_edge;
  endfunction

  function automatic void check_result(result_t expected);
    int seen_latency;
    logic [31:0] score;
    if (expected.optional && cut_seen)
      fail($sformatf("jet %0d gave a result after an earlier jet of the same disable window gave none",
                     expected.number));
    seen_latency = clk_edge - expected.last_beat;
    if (seen_latency < latency_min)
      latency_min = seen_latency;
    if (seen_latency > latency_max)
      latency_max = seen_latency;
    results_seen++;
    if (seen_latency != latency)
      fail($sformatf("jet %0d: latency %0d, LAT is %0d", expected.number, seen_latency, latency));
    if (tag_jet !== expected.number[7:0])
      fail($sformatf("tag_jet %0d, expected %0d", tag_jet, expected.number));
    score = expected_score(expected.case_id);
    if (tag_score !== score)
      fail($sformatf("jet %0d (vector %0d of set %0d): tag_score %h, expected %h", expected.number,
                     expected.case_id % MAX_JETS, expected.case_id / MAX_JETS, tag_score, score));
    if (measure_spacing)
      record_spacing();
  endfunction

  always @(negedge clk) begin
    if (checks_on) begin
      // results that are overdue
      while (pending.size() > 0 && (pending[0].optional ? clk_edge > pending[0].due
                                                        : clk_edge > pending[0].due + latency)) begin
        if (pending[0].optional) begin
          if (!cut_seen)
            cut_number = pending[0].number;
          cut_seen = 1'b1;
        end else begin
          fail($sformatf("no result for jet %0d, due at edge %0d", pending[0].number, pending[0].due));
        end
        void'(pending.pop_front());
      end

      if (tag_valid === 1'b1) begin
        if (pending.size() == 0 || (clk_edge < pending[0].due && tag_jet !== pending[0].number[7:0]))
          fail($sformatf("unexpected result: tag_jet %0d, tag_score %h", tag_jet, tag_score));
        else
          check_result(pending.pop_front());
      end else if (tag_valid !== 1'b0) begin
        fail("tag_valid is unknown");
      end else if (tag_jet !== 8'd0 || tag_score !== 32'd0) begin
        fail($sformatf("tag_jet %h and tag_score %h while tag_valid is 0", tag_jet, tag_score));
      end
    end
  end

  // register port monitor
  // Every master of the bench drives the request away from the rising edge,
  // so it is sampled there as the port samples it.
  always @(posedge cfg_clk) begin
    cfg_req_sampled = cfg_req;
    cfg_reset_sampled = cfg_rst_n;
    if (cfg_rst_n !== 1'b1)
      cfg_reset_recent = 4;
    else if (cfg_reset_recent > 0)
      cfg_reset_recent--;
  end

  always @(negedge cfg_clk) begin
    if (cfg_checks_on) begin
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1)
        fail("cfg_ack is unknown");
      else if (cfg_ack === 1'b0 && cfg_rdata !== 32'd0)
        fail($sformatf("cfg_rdata %h while cfg_ack is 0", cfg_rdata));
      // the handshake order, away from the synchronizer delay of a cfg_rst_n edge
      if (cfg_reset_recent == 0 && cfg_ack === 1'b1 && !cfg_prev_ack && cfg_req_sampled !== 1'b1)
        fail("cfg_ack rose without a request");
      if (cfg_reset_recent == 0 && cfg_ack === 1'b0 && cfg_prev_ack && cfg_req_sampled !== 1'b0)
        fail("cfg_ack fell while the request was held");
    end
    cfg_prev_ack = (cfg_ack === 1'b1);
  end

  // register port master
  // With hold_request the request stays up through the reset and falls as
  // the reset ends, so only the reset can have cleared cfg_ack.
  task automatic pulse_cfg_reset(int cycles, bit hold_request);
    cfg_rst_n <= 1'b0;
    if (!hold_request)
      cfg_req <= 1'b0;
    repeat (cycles)
      @(negedge cfg_clk);
    if (cfg_ack !== 1'b0)
      fail("cfg_ack still set at the end of cfg_rst_n");
    if (cfg_rdata !== 32'd0)
      fail($sformatf("cfg_rdata %h at the end of cfg_rst_n", cfg_rdata));
    cfg_rst_n <= 1'b1;
    cfg_req <= 1'b0;
  endtask

  // A transfer starts at the next cfg_clk falling edge, or at once when the
  // caller stands on the edge that ended the last transfer or sets at_once.
  // With reset_at >= 0, cfg_rst_n is pulsed that many cycles after the
  // request rises, abandoning the transfer if it has not finished, and the
  // task returns on the edge that ends the reset.
  task automatic cfg_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit acked,
                              input int reset_at, input bit at_once);
    int count;
    acked = 1'b0;
    read_data = '0;
    if (!at_once && $realtime != cfg_end_time)
      @(negedge cfg_clk);
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_req <= 1'b1;
    cfg_request_time = $realtime;
    if (write && address[15:9] == ADDR_WMEM[15:9] && address[2:0] == 3'd7)
      sram_known[address[8:3]] = 1'b0;
    count = 0;

    while (!acked) begin
      if (count == reset_at) begin
        pulse_cfg_reset(4, 1'b0);
        return;
      end
      @(negedge cfg_clk);
      count++;
      if (cfg_ack === 1'b1) begin
        acked = 1'b1;
        read_data = cfg_rdata;
        cfg_ack_time = $realtime;
        cfg_to_ack = count;
        cfg_req <= 1'b0;
      end else if (count > CFG_TIMEOUT) begin
        abort_run($sformatf("no cfg_ack for address %h within %0d cfg_clk cycles", address, CFG_TIMEOUT));
      end
    end

    forever begin
      if (count == reset_at) begin
        pulse_cfg_reset(4, 1'b0);
        return;
      end
      @(negedge cfg_clk);
      count++;
      if (cfg_ack === 1'b0)
        break;
      if (count > CFG_TIMEOUT)
        abort_run($sformatf("cfg_ack stuck at 1 for address %h", address));
    end
    cfg_total = count;
    cfg_end_time = $realtime;

    if (reset_at >= count) begin
      repeat (reset_at - count)
        @(negedge cfg_clk);
      pulse_cfg_reset(4, 1'b0);
    end
  endtask

  task automatic cfg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    cfg_transfer(1'b1, address, data, unused, acked, -1, 1'b0);
  endtask

  task automatic cfg_read(input logic [15:0] address, output logic [31:0] data);
    bit acked;
    cfg_transfer(1'b0, address, '0, data, acked, -1, 1'b0);
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    cfg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: address %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  // register routines that keep the model in step
  task automatic ctrl_write(logic [31:0] value, bit tentative);
    ctrl_window = 1'b1;
    window_tentative = tentative;
    cfg_write(ADDR_CTRL, value);
    model_enable = value[0];
    ctrl_window = 1'b0;
    window_tentative = 1'b0;
  endtask

  task automatic status_clear(logic [31:0] value);
    cfg_write(ADDR_STATUS, value);
    if (value[OVERRUN])
      overrun_flag = 1'b0;
    if (value[PROTOCOL])
      protocol_flag = 1'b0;
    if (value[REFUSED])
      refused_flag = 1'b0;
  endtask

  task automatic drops_clear(logic [31:0] value);
    cfg_write(ADDR_DROPS, value);
    overrun_drops = 0;
    protocol_drops = 0;
  endtask

  function automatic logic [15:0] wmem_address(int row, int word);
    return ADDR_WMEM + 16'(8 * row + word);
  endfunction

  // STATUS and DROPS against the model, at a time without traffic
  task automatic check_status(string what);
    logic [31:0] data;
    logic [3:0] flags;
    flags = {refused_flag, protocol_flag, overrun_flag, 1'b0};
    cfg_read(ADDR_STATUS, data);
    if (data[BUSY] === 1'b1) begin
      cfg_read(ADDR_STATUS, data);
      if (data[BUSY] !== 1'b0)
        fail($sformatf("%s: STATUS.busy still set with nothing in flight", what));
    end
    if (data[3:1] !== flags[3:1])
      fail($sformatf("%s: STATUS flags %b, expected %b (load refused, protocol, overrun)", what,
                     data[3:1], flags[3:1]));
    expect_read(ADDR_DROPS, 32'hffffffff, {16'(protocol_drops), 16'(overrun_drops)}, what);
  endtask

  // wait for every pending result, then some quiet time for strays
  task automatic drain();
    int limit;
    limit = clk_edge + 2 * latency + 4 * interval + 100;
    while ((pending.size() > 0 || in_jet) && clk_edge < limit)
      @(negedge clk);
    repeat (interval + 8)
      @(negedge clk);
  endtask

  function automatic bit result_due_within(int margin);
    foreach (pending[i])
      if (pending[i].due <= clk_edge + margin)
        return 1'b1;
    return 1'b0;
  endfunction

  // wait until no result is due within the next margin cycles
  task automatic wait_result_gap(int margin);
    do
      @(negedge clk);
    while (result_due_within(margin));
  endtask

  // weight memory load
  task automatic load_image(int set);
    logic [255:0] staged;
    logic [255:0] row;
    bit done [SRAM_ROWS];
    int rows;
    int current;
    int shared;
    int best_shared;
    int writes;
    int start;
    int check_row;
    int skipped;
    logic [31:0] data;

    rows = interval;
    for (int r = interval; r < SRAM_ROWS; r++)
      if (image_vec[set][r][255:0] != '0)
        rows = r + 1;
    if (rows > SRAM_ROWS)
      rows = SRAM_ROWS;

    // Words equal to the staged ones are not sent again, and each next row
    // is the one that shares most words with the staged row. The first row
    // is written whole because the staging register is not reset. Rows
    // that an earlier load left with the same contents are skipped.
    skipped = 0;
    for (int r = 0; r < rows; r++) begin
      done[r] = sram_known[r] && sram_row[r] == image_vec[set][r][255:0];
      if (done[r])
        skipped++;
    end
    current = 0;
    while (current < rows - 1 && done[current])
      current++;
    writes = 0;
    start = clk_edge;
    check_row = 0;
    for (int n = 0; n < rows - skipped; n++) begin
      row = image_vec[set][current][255:0];
      for (int w = 0; w < 8; w++)
        if (n == 0 || w == 7 || staged[32 * w +: 32] != row[32 * w +: 32]) begin
          cfg_write(wmem_address(current, w), row[32 * w +: 32]);
          writes++;
        end
      staged = row;
      sram_row[current] = row;
      sram_known[current] = 1'b1;
      done[current] = 1'b1;
      check_row = current;

      best_shared = -1;
      for (int r = 0; r < rows; r++) begin
        if (!done[r]) begin
          shared = 0;
          for (int w = 0; w < 7; w++)
            if (image_vec[set][r][32 * w +: 32] == staged[32 * w +: 32])
              shared++;
          if (shared > best_shared) begin
            best_shared = shared;
            current = r;
          end
        end
      end
    end

    $display("weight load: %0d rows, %0d kept, %0d writes, %0d clk cycles", rows, skipped, writes,
             clk_edge - start);

    // read back one row, the last one written when rows were kept
    if (skipped == 0)
      check_row = (seed * 7 + 3) % rows;
    for (int w = 0; w < 8; w++) begin
      cfg_read(wmem_address(check_row, w), data);
      if (data !== image_vec[set][check_row][32 * w +: 32])
        fail($sformatf("weight row %0d word %0d reads %h after the load, expected %h", check_row, w, data,
                       image_vec[set][check_row][32 * w +: 32]));
    end
  endtask

  // power-on reset of both domains
  task automatic initial_reset();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (6)
      @(negedge cfg_clk);
    cfg_rst_n <= 1'b1;
    @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    checks_on = 1'b1;
    @(negedge cfg_clk);
    cfg_checks_on = 1'b1;
  endtask

  task automatic read_capability();
    logic [31:0] data;
    logic [31:0] again;
    cfg_read(ADDR_CAP, data);
    cfg_read(ADDR_CAP, again);
    if (again !== data)
      fail($sformatf("CAP reads %h, then %h", data, again));
    lanes = int'(data[7:0]);
    interval = int'(data[15:8]);
    latency = int'(data[24:16]);
    $display("CAP %h: LANES %0d, I %0d, LAT %0d", data, lanes, interval, latency);
    if (interval < 5 || interval >= SRAM_ROWS || latency <= interval || lanes == 0)
      abort_run($sformatf("CAP %h gives no usable LANES, I and LAT", data));
  endtask

  // run: sustained workload at spacing I, starting where the offsets run
  // stops so that the two runs together send every vector of the main set
  task automatic run_workload();
    int count;
    count = 150;
    load_image(SET_MAIN);
    ctrl_write(32'h1, 1'b0);
    measure_spacing = 1'b1;
    send_stream(SET_MAIN, 2 * interval + 3, count, interval);
    drive_idle(1);
    drain();
    measure_spacing = 1'b0;
    if (results_seen != count)
      fail($sformatf("%0d jets at spacing I gave %0d results", count, results_seen));
    if (spacing_count != count - 1 || spacing_min != interval || spacing_max != interval)
      fail($sformatf("result spacing %0d to %0d over %0d gaps, jets were %0d apart", spacing_min,
                     spacing_max, spacing_count, interval));
    check_status("after the workload");
  endtask

  // run: every offset of the frame, and every spacing from I to 2I-1
  task automatic run_offsets();
    int index;
    load_image(SET_MAIN);
    ctrl_write(32'h1, 1'b0);
    index = 0;
    for (int n = 0; n < interval + 2; n++) begin
      send_spaced(make_case(SET_MAIN, index % set_size[SET_MAIN]), interval + 1);
      index++;
    end
    for (int k = 0; k < interval; k++) begin
      send_spaced(make_case(SET_MAIN, index % set_size[SET_MAIN]), interval + k);
      index++;
    end
    send_spaced(make_case(SET_MAIN, index % set_size[SET_MAIN]), interval);

    // Constituent 0 is padding in these, so tile 0 starts both score rows
    // on a padding key.
    send_stream(SET_PAD, 0, set_size[SET_PAD], interval);
    drive_idle(1);
    drain();
    if (results_seen != 2 * interval + 3 + set_size[SET_PAD])
      fail($sformatf("%0d jets gave %0d results", 2 * interval + 3 + set_size[SET_PAD], results_seen));
    check_status("after the offsets");

    // the flat set, whose image differs from the main one in its constant row
    ctrl_write(32'h0, 1'b0);
    load_image(SET_FLAT);
    ctrl_write(32'h1, 1'b0);
    send_stream(SET_FLAT, 0, set_size[SET_FLAT], interval);
    drive_idle(1);
    drain();
    if (results_seen != 2 * interval + 3 + set_size[SET_PAD] + set_size[SET_FLAT])
      fail($sformatf("%0d jets of the flat set gave %0d results", set_size[SET_FLAT],
                     results_seen - 2 * interval - 3 - set_size[SET_PAD]));
    check_status("after the flat set");
  endtask

  // run: spacing below I
  task automatic run_overrun();
    int index;
    load_image(SET_MAIN);
    ctrl_write(32'h1, 1'b0);
    index = 0;

    // every second jet dropped
    for (int n = 0; n < 20; n++)
      send_spaced(make_case(SET_MAIN, index++), interval - 1);
    drive_idle(2 * interval);
    drain();
    if (overrun_drops != 10 || results_seen != 10)
      fail($sformatf("spacing I-1: %0d drops and %0d results in the model", overrun_drops, results_seen));
    check_status("after spacing I-1");

    // flag and count clearing
    status_clear(32'h1 << OVERRUN);
    check_status("after clearing the overrun flag");
    drops_clear(32'h0);
    check_status("after clearing DROPS");
    status_clear(32'h1 << PROTOCOL | 32'h1 << BUSY);
    expect_read(ADDR_STATUS, 32'hf, 32'h0, "STATUS after writing the busy and clear bits");

    // starts at 0, 10 and I: accepted, dropped, accepted
    send_spaced(make_case(SET_MAIN, index++), 10);
    send_spaced(make_case(SET_MAIN, index++), interval - 10);
    send_spaced(make_case(SET_MAIN, index++), 2 * interval);

    // one early jet, then a jet exactly I after the accepted one
    send_spaced(make_case(SET_MAIN, index++), 4);
    send_spaced(make_case(SET_MAIN, index++), interval - 4);
    send_spaced(make_case(SET_MAIN, index++), 2 * interval);
    send_spaced(make_case(SET_MAIN, index++), interval - 4);
    send_spaced(make_case(SET_MAIN, index++), 4);
    send_spaced(make_case(SET_MAIN, index++), 2 * interval);

    // two early jets
    send_spaced(make_case(SET_MAIN, index++), 10);
    send_spaced(make_case(SET_MAIN, index++), 10);
    send_spaced(make_case(SET_MAIN, index++), interval - 20);
    send_spaced(make_case(SET_MAIN, index++), interval);
    drive_idle(1);
    drain();
    if (overrun_drops != 5)
      fail($sformatf("early jets: %0d drops in the model, expected 5", overrun_drops));
    check_status("after the early jets");

    // DROPS counts again after a clear, and the flag is sticky
    drops_clear(32'hffffffff);
    send_spaced(make_case(SET_MAIN, index++), interval - 1);
    send_spaced(make_case(SET_MAIN, index++), 2 * interval);
    send_spaced(make_case(SET_MAIN, index++), interval);
    drive_idle(1);
    drain();
    check_status("after one drop following a clear");
    status_clear(32'h1 << OVERRUN);
    check_status("after the last clear");
  endtask

  // run: the directed edge set
  task automatic run_edge();
    load_image(SET_EDGE);
    ctrl_write(32'h1, 1'b0);
    send_stream(SET_EDGE, 0, set_size[SET_EDGE], interval);
    drive_idle(1);
    drain();
    if (results_seen != set_size[SET_EDGE])
      fail($sformatf("%0d edge jets gave %0d results", set_size[SET_EDGE], results_seen));
    check_status("after the edge set");
  endtask

  // run: broken beat sequences
  task automatic run_protocol();
    int index;
    load_image(SET_MAIN);
    ctrl_write(32'h1, 1'b0);
    index = 0;
    send_spaced(make_case(SET_MAIN, index++), interval);

    // a gap after one, two or three beats, with stray beats after it
    for (int gap = 1; gap <= 3; gap++) begin
      for (int k = 0; k < 4; k++) begin
        if (k == gap)
          drive_idle(1);
        drive_beat(k == 0, jet_beat(make_case(SET_MAIN, index), k), make_case(SET_MAIN, index));
      end
      index++;
      drive_idle(interval - 5);
      send_spaced(make_case(SET_MAIN, index++), interval);
    end
    drive_idle(1);
    drain();
    check_status("after gaps in valid");
    status_clear(32'h1 << PROTOCOL);
    drops_clear(32'h0);
    check_status("after clearing");

    // a new first beat after one, two or three beats starts a new jet
    for (int cut = 1; cut <= 3; cut++) begin
      for (int k = 0; k < cut; k++)
        drive_beat(k == 0, jet_beat(make_case(SET_MAIN, index), k), make_case(SET_MAIN, index));
      index++;
      send_spaced(make_case(SET_MAIN, index++), interval);
      send_spaced(make_case(SET_MAIN, index++), interval);
    end
    drive_idle(1);
    drain();
    check_status("after early first beats");
    status_clear(32'h1 << PROTOCOL);
    check_status("after clearing the protocol flag");

    // a stray beat alone, and one right after a whole jet
    drive_beat(1'b0, random_data(), -1);
    drive_idle(4);
    check_status("after a stray beat");
    status_clear(32'h1 << PROTOCOL);
    send_jet(make_case(SET_MAIN, index++));
    drive_beat(1'b0, random_data(), -1);
    drive_idle(interval);
    send_spaced(make_case(SET_MAIN, index++), interval);
    drive_idle(1);
    drain();
    check_status("after a fifth beat");
    status_clear(32'h1 << PROTOCOL);
    drops_clear(32'h0);
    check_status("after clearing");

    // cut jets use up numbers fast, so the number wraps at 256
    for (int n = 0; n < 256; n++) begin
      drive_beat(1'b1, random_data(), -1);
      drive_idle(1);
    end
    drive_idle(interval);
    send_stream(SET_MAIN, index, 4, interval);
    drive_idle(1);
    drain();
    check_status("after the number wrapped");
  endtask

  // run: every register, refusals and enable in mid-stream
  function automatic logic [255:0] random_row();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic read_row(input int row, output logic [255:0] data);
    for (int w = 0; w < 8; w++)
      cfg_read(wmem_address(row, w), data[32 * w +: 32]);
  endtask

  task automatic expect_row(int row, logic [255:0] value, string what);
    logic [255:0] data;
    read_row(row, data);
    if (data !== value)
      fail($sformatf("%s: weight row %0d reads %h, expected %h", what, row, data, value));
  endtask

  // largest due edge of the jets in flight
  function automatic int last_due();
    int due;
    due = in_jet ? jet_start + 3 + latency : 0;
    foreach (pending[i])
      if (pending[i].due > due)
        due = pending[i].due;
    return due;
  endfunction

  task automatic run_regs();
    logic [31:0] cap;
    logic [31:0] data;
    logic [255:0] scratch;
    logic [255:0] staged;
    logic [255:0] neighbour;
    logic [255:0] expected_row;
    logic [15:0] unmapped [14];
    int index;
    int window_due;
    bit busy_read;
    bit busy_commit;
    bit acked;

    unmapped = '{16'h0004, 16'h0005, 16'h0007, 16'h0010, 16'h0100, 16'h0801, 16'h0fff, 16'h1200,
                 16'h1201, 16'h13ff, 16'h2000, 16'h8000, 16'h9001, 16'hffff};

    // reset values
    expect_read(ADDR_CTRL, 32'h1, 32'h0, "CTRL after reset");
    expect_read(ADDR_STATUS, 32'hf, 32'h0, "STATUS after reset");
    expect_read(ADDR_DROPS, 32'hffffffff, 32'h0, "DROPS after reset");
    cfg_read(ADDR_CAP, cap);
    cfg_write(ADDR_CAP, ~cap);
    expect_read(ADDR_CAP, 32'hffffffff, cap, "CAP after a write");

    load_image(SET_MAIN);

    // staging: words 0 to 6 stay out of the SRAM, word 7 commits to its own row
    scratch = random_row();
    read_row(SCRATCH_ROW - 2, neighbour);
    for (int w = 0; w < 7; w++)
      cfg_write(wmem_address(SCRATCH_ROW - 2, w), scratch[32 * w +: 32]);
    expect_row(SCRATCH_ROW - 2, neighbour, "staging alone");
    cfg_write(wmem_address(SCRATCH_ROW, 7), scratch[255:224]);
    expect_row(SCRATCH_ROW, scratch, "commit of words staged at another row");
    expect_row(SCRATCH_ROW - 2, neighbour, "commit to another row");

    // CTRL
    ctrl_write(32'hffffffff, 1'b0);
    expect_read(ADDR_CTRL, 32'h1, 32'h1, "CTRL after writing ones");
    ctrl_write(32'hfffffffe, 1'b0);
    expect_read(ADDR_CTRL, 32'h1, 32'h0, "CTRL after clearing enable");
    drive_idle(interval);
    expect_read(ADDR_STATUS, 32'hf, 32'h0, "STATUS after an empty enable");

    // one overrun drop and one protocol drop
    index = 0;
    ctrl_write(32'h1, 1'b0);
    send_spaced(make_case(SET_MAIN, index++), 10);
    send_spaced(make_case(SET_MAIN, index++), interval);
    drive_beat(1'b1, jet_beat(make_case(SET_MAIN, index), 0), make_case(SET_MAIN, index));
    index++;
    drive_idle(interval);
    send_spaced(make_case(SET_MAIN, index++), interval);
    drive_idle(1);
    drain();
    ctrl_write(32'h0, 1'b0);
    check_status("after one drop of each kind");

    // unmapped addresses read 0 and ignore writes
    foreach (unmapped[i])
      expect_read(unmapped[i], 32'hffffffff, 32'h0, "unmapped address");
    foreach (unmapped[i])
      cfg_write(unmapped[i], 32'hffffffff);
    foreach (unmapped[i])
      expect_read(unmapped[i], 32'hffffffff, 32'h0, "unmapped address after a write");
    expect_read(ADDR_CTRL, 32'h1, 32'h0, "CTRL after unmapped writes");
    check_status("after unmapped writes");
    expect_row(0, image_vec[SET_MAIN][0][255:0], "unmapped writes");
    expect_row(SCRATCH_ROW, scratch, "unmapped writes");

    // STATUS clears one bit at a time, busy ignores writes, DROPS clears on any write
    status_clear(32'h1 << BUSY);
    check_status("after writing the busy bit");
    status_clear(32'h0);
    check_status("after writing STATUS with 0");
    status_clear(32'h1 << OVERRUN);
    check_status("after clearing overrun");
    status_clear(32'h1 << PROTOCOL);
    check_status("after clearing protocol error");
    drops_clear(32'h00010001);
    check_status("after writing DROPS");

    // while enabled: staging goes on, commits and reads are refused
    ctrl_write(32'h1, 1'b0);
    staged = random_row();
    for (int w = 0; w < 7; w++)
      cfg_write(wmem_address(SCRATCH_ROW, w), staged[32 * w +: 32]);
    expect_read(ADDR_STATUS, 32'hf, 32'h0, "STATUS after staging while enabled");
    cfg_write(wmem_address(SCRATCH_ROW, 7), staged[255:224]);
    refused_flag = 1'b1;
    check_status("after a commit while enabled");
    status_clear(32'h1 << REFUSED);
    check_status("after clearing load refused");
    expect_read(wmem_address(0, 0), 32'hffffffff, 32'h0, "weight read while enabled");
    refused_flag = 1'b1;
    check_status("after a read while enabled");
    status_clear(32'h1 << REFUSED);
    ctrl_write(32'h0, 1'b0);
    expect_row(SCRATCH_ROW, scratch, "refused commit");
    cfg_write(wmem_address(SCRATCH_ROW, 7), staged[255:224]);
    expect_row(SCRATCH_ROW, staged, "commit of words staged while enabled");
    check_status("after the refusals while enabled");

    // Disable in mid-stream. The jets whose first beat meets the write may
    // go either way, so the model marks them optional and takes the first
    // missing result as the point where the write landed.
    ctrl_write(32'h1, 1'b0);
    busy_read = 1'b0;
    busy_commit = 1'b0;
    expected_row = staged;
    fork
      begin
        send_stream(SET_MAIN, index, 24, interval);
        drive_idle(1);
      end
      begin
        repeat (8 * interval)
          @(negedge clk);
        ctrl_write(32'h0, 1'b1);
        window_due = last_due();

        // refused while busy
        cfg_transfer(1'b0, wmem_address(0, 1), '0, data, acked, -1, 1'b0);
        if (clk_edge + 8 < window_due) begin
          busy_read = 1'b1;
          refused_flag = 1'b1;
          if (data !== 32'h0)
            fail($sformatf("weight read while busy returns %h", data));
        end
        cfg_write(wmem_address(SCRATCH_ROW, 7), ~staged[255:224]);
        if (clk_edge + 8 < window_due) begin
          busy_commit = 1'b1;
          refused_flag = 1'b1;
        end else begin
          expected_row[255:224] = ~staged[255:224];
        end
        cfg_read(ADDR_STATUS, data);
        if (clk_edge + 8 < window_due && data[BUSY] !== 1'b1)
          fail("STATUS.busy is 0 while a result is still due");
        if ((busy_read || busy_commit) && data[REFUSED] !== 1'b1)
          fail("STATUS.load_refused is 0 after accesses while busy");
      end
    join
    index += 24;
    if (!busy_read || !busy_commit)
      fail("bench: the accesses meant for a busy engine came after its last result");
    drain();
    if (cut_seen)
      next_number = cut_number;
    $display("disable in mid-stream: the next jet number is %0d", next_number);
    check_status("after disabling in mid-stream");
    status_clear(32'h1 << REFUSED);
    expect_row(SCRATCH_ROW, expected_row, "commit while busy");

    // beats while disabled take no number
    send_stream(SET_MAIN, index, 3, interval);
    index += 3;
    drive_idle(1);
    ctrl_write(32'h1, 1'b0);
    send_stream(SET_MAIN, index, 6, interval);
    index += 6;
    drive_idle(1);
    drain();
    ctrl_write(32'h0, 1'b0);
    check_status("at the end");
  endtask

  // core reset pulse on clk falling edges
  task automatic pulse_core_reset(int cycles);
    @(negedge clk);
    rst_n <= 1'b0;
    core_reset_time = $realtime;
    repeat (cycles)
      @(negedge clk);
    rst_n <= 1'b1;
  endtask

  // rst_n at its minimum length, with a transfer requested while it is low
  task automatic reset_with_request(input bit write, input logic [15:0] address, input logic [31:0] value,
                                    output logic [31:0] data);
    realtime release_time;
    bit acked;
    fork
      begin
        pulse_core_reset(16);
        release_time = $realtime;
      end
      begin
        wait (rst_n === 1'b0);
        cfg_transfer(write, address, value, data, acked, -1, 1'b0);
      end
    join
    if (cfg_request_time >= release_time)
      fail("bench: the request meant for the reset came after it");
    if (cfg_ack_time <= release_time)
      fail("a request made during rst_n was acknowledged before the reset ended");
  endtask

  // run: rst_n alone
  task automatic run_reset_core();
    logic [31:0] cap;
    logic [31:0] data;
    logic [255:0] scratch;
    bit acked;
    int index;

    cfg_read(ADDR_CAP, cap);
    load_image(SET_MAIN);
    ctrl_write(32'h1, 1'b0);
    index = 0;
    send_spaced(make_case(SET_MAIN, index++), 10);
    send_spaced(make_case(SET_MAIN, index++), interval);

    // mid-traffic, with a read in progress when the reset comes
    fork
      begin
        send_stream(SET_MAIN, index, 16, interval);
        drive_idle(1);
      end
      begin
        repeat (9 * interval)
          @(negedge clk);
        fork
          begin
            cfg_read(ADDR_CAP, data);
            if (data !== cap)
              fail($sformatf("CAP read across rst_n gives %h", data));
          end
          begin
            wait (cfg_req === 1'b1);
            wait_result_gap(12);
            pulse_core_reset(16);
          end
        join
        if (cfg_ack_time < core_reset_time)
          fail("bench: the read meant to be in progress ended before the reset");
      end
    join
    index += 16;
    drain();
    $display("rst_n in mid-traffic: %0d jets in flight", flushed);
    if (flushed < 2)
      fail($sformatf("bench: only %0d jets were in flight at the reset", flushed));
    check_status("after rst_n in mid-traffic");
    expect_read(ADDR_CTRL, 32'h1, 32'h0, "CTRL after rst_n");

    // requests made during the reset: a read, and a weight commit that lands after it
    reset_with_request(1'b0, ADDR_CAP, '0, data);
    if (data !== cap)
      fail($sformatf("CAP read made during rst_n gives %h", data));
    scratch = random_row();
    for (int w = 0; w < 7; w++)
      cfg_write(wmem_address(SCRATCH_ROW, w), scratch[32 * w +: 32]);
    reset_with_request(1'b1, wmem_address(SCRATCH_ROW, 7), scratch[255:224], data);
    expect_row(SCRATCH_ROW, scratch, "commit held by rst_n");
    expect_read(ADDR_STATUS, 32'hf, 32'h0, "STATUS after a commit held by rst_n");

    // an access in the first cfg_clk cycle after the reset
    pulse_core_reset(16);
    @(negedge cfg_clk);
    cfg_transfer(1'b0, ADDR_CTRL, '0, data, acked, -1, 1'b1);
    if (data[0] !== 1'b0)
      fail("CTRL.enable set in the first access after rst_n");
    check_status("after the last rst_n");

    // SRAM contents survive, beats before enable take no number
    expect_row(1, image_vec[SET_MAIN][1][255:0], "rst_n");
    send_stream(SET_MAIN, index, 2, interval);
    index += 2;
    drive_idle(1);
    ctrl_write(32'h1, 1'b0);
    send_stream(SET_MAIN, index, 8, interval);
    drive_idle(1);
    drain();
    check_status("after the jets behind rst_n");
  endtask

  // run: cfg_rst_n alone, and both resets
  task automatic run_reset_cfg();
    logic [31:0] cap;
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] again;
    bit acked;
    bit done;
    bit held_acked;
    int length;
    int ack_cycles;
    int jets;

    load_image(SET_MAIN);
    cfg_read(ADDR_CAP, cap);
    ack_cycles = cfg_to_ack;
    length = cfg_total;
    $display("transfer: cfg_ack after %0d cfg_clk cycles, idle again after %0d", ack_cycles, length);

    // Reset in every cycle of a weight commit, then an access at once. An
    // abandoned commit may have landed or not, but never later.
    for (int w = 0; w < 7; w++)
      cfg_write(wmem_address(SCRATCH_ROW, w), 32'h5a5a0000 + w);
    cfg_write(wmem_address(SCRATCH_ROW, 7), 32'hc0de0000);
    previous = 32'hc0de0000;
    for (int k = 0; k <= length; k++) begin
      value = 32'hc0de0100 + k;
      cfg_transfer(1'b1, wmem_address(SCRATCH_ROW, 7), value, data, acked, k, 1'b0);
      cfg_transfer(1'b0, wmem_address(SCRATCH_ROW, 7), '0, data, done, -1, 1'b1);
      if (cfg_to_ack > ack_cycles + 10)
        fail($sformatf("first access after cfg_rst_n acknowledged after %0d cycles", cfg_to_ack));
      if (acked && data !== value)
        fail($sformatf("reset at cycle %0d: acknowledged commit reads back %h", k, data));
      if (!acked && data !== value && data !== previous)
        fail($sformatf("reset at cycle %0d: word reads %h, neither old nor new", k, data));
      if (!acked) begin
        repeat (8)
          @(negedge cfg_clk);
        cfg_read(wmem_address(SCRATCH_ROW, 7), again);
        if (again !== data)
          fail($sformatf("reset at cycle %0d: abandoned commit landed late", k));
        cfg_write(wmem_address(SCRATCH_ROW, 7), value);
        expect_read(wmem_address(SCRATCH_ROW, 7), 32'hffffffff, value, "repeated commit");
      end
      previous = value;
    end
    for (int w = 0; w < 7; w++)
      expect_read(wmem_address(SCRATCH_ROW, w), 32'hffffffff, 32'h5a5a0000 + w, "staged words after cfg_rst_n");

    // Reset while a read request is held, before, at and after cfg_ack
    // rises. A held request keeps cfg_ack up in the handshake, so cfg_ack
    // at 0 by the end of the reset shows that the reset reached the port.
    held_acked = 1'b0;
    for (int k = 1; k <= ack_cycles + 2; k++) begin
      @(negedge cfg_clk);
      cfg_we <= 1'b0;
      cfg_addr <= ADDR_CAP;
      cfg_req <= 1'b1;
      repeat (k)
        @(negedge cfg_clk);
      if (cfg_ack === 1'b1)
        held_acked = 1'b1;
      pulse_cfg_reset(4, 1'b1);
      cfg_read(ADDR_CAP, data);
      if (data !== cap)
        fail($sformatf("reset under a request held %0d cycles: CAP then reads %h", k, data));
    end
    if (!held_acked)
      fail("bench: no reset came while cfg_ack was high");

    // reset in every cycle of a read, with jets streaming
    ctrl_write(32'h1, 1'b0);
    jets = (length + 1) * (3 * length + 14) * int'(CFG_PERIOD / period_ns) / interval + 4;
    fork
      begin
        send_stream(SET_MAIN, 0, jets, interval);
        drive_idle(1);
      end
      begin
        for (int k = 0; k <= length; k++) begin
          cfg_transfer(1'b0, (k % 2 == 1) ? ADDR_CAP : ADDR_STATUS, '0, data, acked, k, 1'b0);
          cfg_transfer(1'b0, ADDR_CAP, '0, data, done, -1, 1'b1);
          if (data !== cap)
            fail($sformatf("read reset at cycle %0d: CAP then reads %h", k, data));
          expect_read(ADDR_CTRL, 32'h1, 32'h1, "CTRL after cfg_rst_n");
        end
      end
    join
    drain();
    check_status("after cfg_rst_n with traffic");

    // both resets together in mid-traffic and mid-transfer
    fork
      begin
        send_stream(SET_MAIN, 7, 12, interval);
        drive_idle(1);
      end
      begin
        repeat (8 * interval)
          @(negedge clk);
        @(negedge cfg_clk);
        cfg_we <= 1'b0;
        cfg_addr <= ADDR_STATUS;
        cfg_req <= 1'b1;
        do
          @(negedge cfg_clk);
        while (result_due_within(12));
        rst_n <= 1'b0;
        pulse_cfg_reset(4, 1'b0);
        rst_n <= 1'b1;
        cfg_transfer(1'b0, ADDR_CTRL, '0, data, acked, -1, 1'b1);
        if (data[0] !== 1'b0)
          fail("CTRL.enable set after both resets");
      end
    join
    drain();
    $display("both resets in mid-traffic: %0d jets in flight", flushed);
    if (flushed < 2)
      fail($sformatf("bench: only %0d jets were in flight at both resets", flushed));
    check_status("after both resets");
    expect_row(2, image_vec[SET_MAIN][2][255:0], "both resets");
    ctrl_write(32'h1, 1'b0);
    send_stream(SET_MAIN, 30, 6, interval);
    drive_idle(1);
    drain();
    check_status("after the jets behind both resets");
    ctrl_write(32'h0, 1'b0);
  endtask

  // The held master samples cfg_ack and drives cfg_req on rising edges of
  // cfg_clk, as the block samples its own inputs. It drives DRIVE_DELAY after
  // the edge, so the port samples the new value at the next edge.
  task automatic held_edge(output bit ack);
    @(posedge cfg_clk);
    ack = cfg_ack === 1'b1;
    if (ack != cfg_prev_ack)
      abort_run("bench: the held master sampled cfg_ack after the edge had changed it");
  endtask

  // A transfer from the held master, requested just after the next rising
  // edge. It sees cfg_ack at 1 on edge E1, keeps cfg_req high for hold more
  // cycles and lowers it just after edge E1 + hold. The length runs from the
  // request to the edge at which the master sees cfg_ack at 0.
  task automatic held_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                               input int hold, output logic [31:0] read_data, output int length);
    realtime request_time;
    realtime previous_edge;
    int count;
    bit ack;

    @(posedge cfg_clk);
    #(DRIVE_DELAY);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    request_time = $realtime;

    // first sample by the port, and the edge at which cfg_ack rose
    previous_edge = request_time;
    held_edge(ack);
    swept_sample_time = $realtime;
    if (ack)
      fail($sformatf("cfg_ack already 1 as the port first samples the request to %h", address));
    count = 0;
    while (!ack) begin
      previous_edge = $realtime;
      held_edge(ack);
      count++;
      if (count > CFG_TIMEOUT)
        abort_run($sformatf("no cfg_ack for address %h within %0d cfg_clk cycles", address, CFG_TIMEOUT));
    end
    swept_ack_rise = previous_edge;
    read_data = cfg_rdata;

    repeat (hold)
      @(posedge cfg_clk);
    #(DRIVE_DELAY);
    cfg_req = 1'b0;
    do begin
      held_edge(ack);
      count++;
      if (count > CFG_TIMEOUT)
        abort_run($sformatf("cfg_ack stuck at 1 for address %h", address));
    end while (ack);
    length = $rtoi(($realtime - request_time) / period_ns + 0.5);
  endtask

  task automatic held_length(input bit write, input logic [15:0] address, input logic [31:0] data,
                             input int hold, output int length);
    logic [31:0] unused;
    repeat (3)
      @(posedge cfg_clk);
    held_transfer(write, address, data, hold, unused, length);
  endtask

  // length of a transfer from the falling-edge master
  task automatic transfer_length(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output int cycles);
    logic [31:0] unused;
    bit acked;
    repeat (4)
      @(negedge cfg_clk);
    cfg_transfer(write, address, data, unused, acked, -1, 1'b1);
    cycles = $rtoi((cfg_end_time - cfg_request_time) / period_ns + 0.5);
  endtask

  // last reset start of a sweep, 4 cfg_clk cycles after the master sees cfg_ack at 0
  function automatic int sweep_end(int length);
    return length + $rtoi(4.0 * CFG_PERIOD / period_ns);
  endfunction

  // Transfers of the held master under a reset, on an idle port. The reset
  // is asserted on the clk falling edge delay cycles after the first one
  // that follows the request. Here rst_n alone, at its minimum length.
  task automatic core_reset_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                                     input int hold, input int delay, output logic [31:0] read_data);
    int length;
    repeat (3)
      @(posedge cfg_clk);
    fork
      held_transfer(write, address, data, hold, read_data, length);
      begin
        wait (cfg_req === 1'b1);
        repeat (delay + 1)
          @(negedge clk);
        rst_n <= 1'b0;
        core_reset_time = $realtime;
        repeat (16)
          @(negedge clk);
        rst_n <= 1'b1;
        core_release_time = $realtime;
      end
    join
  endtask

  // A request that the port first samples while rst_n is low is held and
  // carried out after the reset. A transfer whose cfg_ack rose before rst_n
  // fell was carried out before it, and so was one whose cfg_ack rose while
  // rst_n was low, because the core serves nothing during the reset. In
  // between either order is allowed, but a later reset start must not move
  // a transfer from before the reset to after it.
  function automatic void check_order(string what, bit ahead, inout bit seen_ahead, inout int first_ahead,
                                      input int delay);
    if (core_reset_time < swept_sample_time) begin
      if (ahead)
        fail($sformatf("%s: a request first sampled during rst_n was carried out before it", what));
      if (swept_ack_rise <= core_release_time)
        fail($sformatf("%s: a request first sampled during rst_n was acknowledged before it ended", what));
    end else if (swept_ack_rise < core_reset_time && !ahead) begin
      fail($sformatf("%s: cfg_ack rose before rst_n fell, but the transfer took effect after the reset", what));
    end else if (swept_ack_rise < core_release_time && !ahead) begin
      fail($sformatf("%s: cfg_ack rose during rst_n, but the transfer took effect after the reset", what));
    end
    if (seen_ahead && !ahead)
      fail($sformatf("%s: carried out after the reset, an earlier reset start left it before", what));
    if (ahead && !seen_ahead)
      first_ahead = delay;
    seen_ahead |= ahead;
  endfunction

  // known rows for the weight checks
  task automatic write_row(int row, logic [255:0] value);
    for (int w = 0; w < 8; w++)
      cfg_write(wmem_address(row, w), value[32 * w +: 32]);
  endtask

  // failed starts of a sweep, for its summary line
  function automatic void count_failed(int errors_before, int delay, inout int failed, inout int first_failed,
                                       inout int last_failed);
    if (errors == errors_before)
      return;
    if (failed == 0)
      first_failed = delay;
    last_failed = delay;
    failed++;
  endfunction

  function automatic string failed_text(int failed, int first_failed, int last_failed);
    if (failed == 0)
      return "";
    return $sformatf(", %0d starts failed (%0d to %0d)", failed, first_failed, last_failed);
  endfunction

  // CTRL write of enable, which the reset clears if it came first. CTRL at
  // 1 after a transfer that must have come first shows a second write. The
  // hold changes nothing before the master lowers cfg_req, so a write that
  // rst_n met before cfg_ack rose must take the order it took at hold 0.
  task automatic sweep_ctrl_write(int hold);
    logic [31:0] data;
    string what;
    int length;
    int last;
    bit ahead;
    bit seen_ahead;
    int first_ahead;
    int errors_before;
    int failed;
    int first_failed;
    int last_failed;

    what = $sformatf("CTRL write held %0d cycles", hold);
    if (hold == 0)
      ctrl_write_order.delete();
    held_length(1'b1, ADDR_CTRL, 32'h1, hold, length);
    cfg_write(ADDR_CTRL, 32'h0);
    last = sweep_end(length);
    seen_ahead = 1'b0;
    first_ahead = -1;
    failed = 0;
    for (int delay = 0; delay <= last; delay++) begin
      errors_before = errors;
      core_reset_transfer(1'b1, ADDR_CTRL, 32'h1, hold, delay, data);
      cfg_read(ADDR_CTRL, data);
      if (data !== 32'h0 && data !== 32'h1)
        fail($sformatf("%s, rst_n at %0d: CTRL then reads %h", what, delay, data));
      ahead = data === 32'h0;
      check_order($sformatf("%s, rst_n at %0d, CTRL then reads %0h", what, delay, data), ahead, seen_ahead,
                  first_ahead, delay);
      if (hold == 0)
        ctrl_write_order.push_back(ahead);
      else if (errors == errors_before && core_reset_time < swept_ack_rise && delay < ctrl_write_order.size() &&
               ahead != ctrl_write_order[delay])
        fail($sformatf("%s, rst_n at %0d, CTRL then reads %0h: rst_n fell before cfg_ack rose, %s", what, delay,
                       data, "and the order differs from that at hold 0"));
      if (!ahead)
        cfg_write(ADDR_CTRL, 32'h0);
      count_failed(errors_before, delay, failed, first_failed, last_failed);
    end
    $display("rst_n in a %s (%0d clk cycles): starts 0 to %0d, write before the reset from %0d%s", what, length,
             last, first_ahead, failed_text(failed, first_failed, last_failed));
  endtask

  // run: rst_n alone in every clk cycle of a register write at every hold, a weight commit and two reads
  task automatic run_reset_core_xfer();
    logic [31:0] cap;
    logic [31:0] data;
    logic [31:0] value;
    logic [255:0] staged;
    logic [255:0] stored;
    logic [255:0] neighbour;
    int length;
    int word;
    int last;
    bit ahead;
    bit seen_ahead;
    int first_ahead;
    int errors_before;
    int failed;
    int first_failed;
    int last_failed;

    cfg_read(ADDR_CAP, cap);
    neighbour = random_row();
    stored = random_row();
    staged = random_row();
    write_row(SCRATCH_ROW - 2, neighbour);
    write_row(SCRATCH_ROW - 1, stored);
    write_row(SCRATCH_ROW, staged);

    for (int hold = 0; hold <= HOLD_MAX; hold++)
      sweep_ctrl_write(hold);

    // weight commit, which lands either way
    held_length(1'b1, wmem_address(SCRATCH_ROW, 7), 32'hc0deffff, 0, length);
    last = sweep_end(length);
    failed = 0;
    for (int delay = 0; delay <= last; delay++) begin
      errors_before = errors;
      value = 32'hc0de0000 + 32'(delay);
      core_reset_transfer(1'b1, wmem_address(SCRATCH_ROW, 7), value, 0, delay, data);
      cfg_read(wmem_address(SCRATCH_ROW, 7), data);
      if (data !== value)
        fail($sformatf("commit, rst_n at %0d: word 7 reads %h, expected %h", delay, data, value));
      word = delay % 7;
      cfg_read(wmem_address(SCRATCH_ROW, word), data);
      if (data !== staged[32 * word +: 32])
        fail($sformatf("commit, rst_n at %0d: word %0d reads %h, expected %h", delay, word, data,
                       staged[32 * word +: 32]));
      count_failed(errors_before, delay, failed, first_failed, last_failed);
    end
    staged[255:224] = value;
    $display("rst_n in a weight commit (%0d clk cycles): starts 0 to %0d%s", length, last,
             failed_text(failed, first_failed, last_failed));

    // CTRL read with enable set, 1 from before the reset or 0 from after it
    cfg_write(ADDR_CTRL, 32'h1);
    held_length(1'b0, ADDR_CTRL, '0, 0, length);
    last = sweep_end(length);
    seen_ahead = 1'b0;
    first_ahead = -1;
    failed = 0;
    for (int delay = 0; delay <= last; delay++) begin
      errors_before = errors;
      cfg_write(ADDR_CTRL, 32'h1);
      core_reset_transfer(1'b0, ADDR_CTRL, '0, 0, delay, data);
      if (data !== 32'h0 && data !== 32'h1)
        fail($sformatf("CTRL read, rst_n at %0d: reads %h", delay, data));
      ahead = data === 32'h1;
      check_order($sformatf("CTRL read, rst_n at %0d, reads %0h", delay, data), ahead, seen_ahead, first_ahead,
                  delay);
      cfg_read(ADDR_CTRL, data);
      if (data !== 32'h0)
        fail($sformatf("CTRL read, rst_n at %0d: CTRL then reads %h", delay, data));
      count_failed(errors_before, delay, failed, first_failed, last_failed);
    end
    $display("rst_n in a CTRL read (%0d clk cycles): starts 0 to %0d, read before the reset from %0d%s", length,
             last, first_ahead, failed_text(failed, first_failed, last_failed));

    // Weight read, each after a CAP read, so stale read data would show as CAP.
    held_length(1'b0, wmem_address(SCRATCH_ROW - 1, 0), '0, 0, length);
    last = sweep_end(length);
    cfg_read(ADDR_CAP, data);
    failed = 0;
    for (int delay = 0; delay <= last; delay++) begin
      errors_before = errors;
      word = delay % 8;
      core_reset_transfer(1'b0, wmem_address(SCRATCH_ROW - 1, word), '0, 0, delay, data);
      if (data !== stored[32 * word +: 32])
        fail($sformatf("weight read, rst_n at %0d: word %0d reads %h, expected %h", delay, word, data,
                       stored[32 * word +: 32]));
      cfg_read(ADDR_CAP, data);
      if (data !== cap)
        fail($sformatf("weight read, rst_n at %0d: CAP then reads %h", delay, data));
      count_failed(errors_before, delay, failed, first_failed, last_failed);
    end
    $display("rst_n in a weight read (%0d clk cycles): starts 0 to %0d%s", length, last,
             failed_text(failed, first_failed, last_failed));

    expect_row(SCRATCH_ROW - 2, neighbour, "rst_n in transfers");
    expect_row(SCRATCH_ROW - 1, stored, "rst_n in transfers");
    expect_row(SCRATCH_ROW, staged, "rst_n in transfers");
    check_status("after rst_n in transfers");
  endtask

  // Both resets at their minimum lengths, asserted together. The master is
  // reset with the port, so it drops the request and takes the transfer as
  // done only if it saw cfg_ack before the reset.
  task automatic both_resets_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                                      input int delay, output logic [31:0] read_data, output bit acked);
    bit resetting;
    int count;
    acked = 1'b0;
    read_data = '0;
    resetting = 1'b0;
    repeat (4)
      @(negedge cfg_clk);
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_req <= 1'b1;
    cfg_request_time = $realtime;
    fork
      begin
        repeat (delay + 1)
          @(negedge clk);
        rst_n <= 1'b0;
        cfg_rst_n <= 1'b0;
        cfg_req <= 1'b0;
        resetting = 1'b1;
        core_reset_time = $realtime;
        fork
          begin
            repeat (16)
              @(negedge clk);
            rst_n <= 1'b1;
            core_release_time = $realtime;
          end
          begin
            #(4.0 * CFG_PERIOD);
            if (cfg_ack !== 1'b0)
              fail("cfg_ack still set at the end of both resets");
            if (cfg_rdata !== 32'd0)
              fail($sformatf("cfg_rdata %h at the end of both resets", cfg_rdata));
            cfg_rst_n <= 1'b1;
          end
        join
      end
      begin
        count = 0;
        while (!resetting) begin
          @(negedge cfg_clk);
          count++;
          if (resetting)
            break;
          if (!acked && cfg_ack === 1'b1) begin
            acked = 1'b1;
            read_data = cfg_rdata;
            cfg_ack_time = $realtime;
            cfg_req <= 1'b0;
          end else if (acked && cfg_ack === 1'b0) begin
            cfg_end_time = $realtime;
            break;
          end else if (count > CFG_TIMEOUT) begin
            abort_run($sformatf("no end of the transfer to %h before both resets", address));
          end
        end
      end
    join
  endtask

  // the access in the first cfg_clk cycle after both resets
  task automatic first_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input int ack_cycles, input string what, output logic [31:0] read_data);
    bit acked;
    cfg_transfer(write, address, data, read_data, acked, -1, 1'b0);
    if (cfg_to_ack > ack_cycles + 10)
      fail($sformatf("%s: first access after both resets acknowledged after %0d cycles", what, cfg_to_ack));
  endtask

  // run: both resets together in every clk cycle of a register write, a weight commit and two reads
  task automatic run_reset_both_xfer();
    logic [31:0] cap;
    logic [31:0] data;
    logic [31:0] again;
    logic [31:0] value;
    logic [31:0] previous;
    logic [255:0] staged;
    logic [255:0] stored;
    logic [255:0] neighbour;
    int length;
    int ack_cycles;
    int word;
    int last;
    int landed;
    int acks;
    bit acked;
    bit early;
    string what;

    cfg_read(ADDR_CAP, cap);
    ack_cycles = cfg_to_ack;
    neighbour = random_row();
    stored = random_row();
    staged = random_row();
    write_row(SCRATCH_ROW - 2, neighbour);
    write_row(SCRATCH_ROW - 1, stored);
    write_row(SCRATCH_ROW, staged);

    // CTRL write of enable: cleared if it came before the reset, and never carried out after it
    transfer_length(1'b1, ADDR_CTRL, 32'h1, length);
    cfg_write(ADDR_CTRL, 32'h0);
    last = sweep_end(length);
    acks = 0;
    for (int delay = 0; delay <= last; delay++) begin
      what = $sformatf("CTRL write, both resets at %0d", delay);
      both_resets_transfer(1'b1, ADDR_CTRL, 32'h1, delay, data, acked);
      acks += acked;
      first_access(1'b0, ADDR_CTRL, '0, ack_cycles, what, data);
      if (data !== 32'h0) begin
        fail($sformatf("%s: CTRL then reads %h", what, data));
        cfg_write(ADDR_CTRL, 32'h0);
      end
    end
    $display("both resets in a CTRL write (%0d clk cycles): starts 0 to %0d, %0d acknowledged", length, last,
             acks);

    // weight commit: lands if acknowledged, never after the reset, and again when repeated
    transfer_length(1'b1, wmem_address(SCRATCH_ROW, 7), 32'hc0deffff, length);
    previous = 32'hc0deffff;
    last = sweep_end(length);
    acks = 0;
    landed = 0;
    for (int delay = 0; delay <= last; delay++) begin
      what = $sformatf("commit, both resets at %0d", delay);
      value = 32'hc0de0000 + 32'(delay);
      both_resets_transfer(1'b1, wmem_address(SCRATCH_ROW, 7), value, delay, data, acked);
      early = core_reset_time < cfg_request_time + CFG_PERIOD / 2.0;
      first_access(1'b0, wmem_address(SCRATCH_ROW, 7), '0, ack_cycles, what, data);
      acks += acked;
      if (acked && data !== value)
        fail($sformatf("%s: acknowledged, word 7 reads %h, expected %h", what, data, value));
      if (early && (acked || data !== previous))
        fail($sformatf("%s: a request made during the resets landed (%h)", what, data));
      if (data !== value && data !== previous)
        fail($sformatf("%s: word 7 reads %h, neither old nor new", what, data));
      if (!acked && data === value)
        landed++;
      if (!acked && data !== value) begin
        repeat (8)
          @(negedge cfg_clk);
        cfg_read(wmem_address(SCRATCH_ROW, 7), again);
        if (again !== data)
          fail($sformatf("%s: the commit landed late (%h)", what, again));
        cfg_write(wmem_address(SCRATCH_ROW, 7), value);
        expect_read(wmem_address(SCRATCH_ROW, 7), 32'hffffffff, value, {what, ", repeated"});
      end
      word = delay % 7;
      cfg_read(wmem_address(SCRATCH_ROW, word), data);
      if (data !== staged[32 * word +: 32])
        fail($sformatf("%s: word %0d reads %h, expected %h", what, word, data, staged[32 * word +: 32]));
      previous = value;
    end
    staged[255:224] = value;
    $display("both resets in a weight commit (%0d clk cycles): starts 0 to %0d, %0d acknowledged, %0d more landed",
             length, last, acks, landed);

    // CTRL read with enable set: 1 if acknowledged, then 0
    cfg_write(ADDR_CTRL, 32'h1);
    transfer_length(1'b0, ADDR_CTRL, '0, length);
    last = sweep_end(length);
    acks = 0;
    for (int delay = 0; delay <= last; delay++) begin
      what = $sformatf("CTRL read, both resets at %0d", delay);
      cfg_write(ADDR_CTRL, 32'h1);
      both_resets_transfer(1'b0, ADDR_CTRL, '0, delay, data, acked);
      acks += acked;
      if (acked && data !== 32'h1)
        fail($sformatf("%s: acknowledged with %h", what, data));
      first_access(1'b0, ADDR_CTRL, '0, ack_cycles, what, data);
      if (data !== 32'h0)
        fail($sformatf("%s: CTRL then reads %h", what, data));
    end
    $display("both resets in a CTRL read (%0d clk cycles): starts 0 to %0d, %0d acknowledged", length, last,
             acks);

    // weight read after a CAP read, repeated when not acknowledged
    transfer_length(1'b0, wmem_address(SCRATCH_ROW - 1, 0), '0, length);
    last = sweep_end(length);
    acks = 0;
    cfg_read(ADDR_CAP, data);
    for (int delay = 0; delay <= last; delay++) begin
      what = $sformatf("weight read, both resets at %0d", delay);
      word = delay % 8;
      both_resets_transfer(1'b0, wmem_address(SCRATCH_ROW - 1, word), '0, delay, data, acked);
      acks += acked;
      if (acked && data !== stored[32 * word +: 32])
        fail($sformatf("%s: acknowledged with %h, expected %h", what, data, stored[32 * word +: 32]));
      first_access(1'b0, ADDR_CAP, '0, ack_cycles, what, data);
      if (data !== cap)
        fail($sformatf("%s: CAP then reads %h", what, data));
      if (!acked) begin
        cfg_read(wmem_address(SCRATCH_ROW - 1, word), data);
        if (data !== stored[32 * word +: 32])
          fail($sformatf("%s: repeated, word %0d reads %h, expected %h", what, word, data,
                         stored[32 * word +: 32]));
      end
    end
    $display("both resets in a weight read (%0d clk cycles): starts 0 to %0d, %0d acknowledged", length, last,
             acks);

    expect_row(SCRATCH_ROW - 2, neighbour, "both resets in transfers");
    expect_row(SCRATCH_ROW - 1, stored, "both resets in transfers");
    expect_row(SCRATCH_ROW, staged, "both resets in transfers");
    check_status("after both resets in transfers");
  endtask

  // range check of a counter or flag read while jets stream
  task automatic read_during_traffic();
    logic [31:0] data;
    int low_overrun;
    int low_protocol;
    bit overrun_before;
    bit protocol_before;
    int address;
    address = $urandom_range(3);
    low_overrun = overrun_drops;
    low_protocol = protocol_drops;
    overrun_before = overrun_flag;
    protocol_before = protocol_flag;
    cfg_read(16'(address), data);
    case (address)
      0:
        if (data[24:0] !== {9'(latency), 8'(interval), 8'(lanes)})
          fail($sformatf("CAP reads %h during traffic", data));
      1:
        if (data[0] !== 1'b1)
          fail("CTRL.enable reads 0 during traffic");
      2: begin
        if (overrun_before && data[OVERRUN] !== 1'b1)
          fail("overrun flag lost during traffic");
        if (!overrun_flag && data[OVERRUN] !== 1'b0)
          fail("overrun flag set with no overrun");
        if (protocol_before && data[PROTOCOL] !== 1'b1)
          fail("protocol flag lost during traffic");
        if (!protocol_flag && data[PROTOCOL] !== 1'b0)
          fail("protocol flag set with no protocol error");
      end
      default:
        if (int'(data[15:0]) < low_overrun || int'(data[15:0]) > overrun_drops ||
            int'(data[31:16]) < low_protocol || int'(data[31:16]) > protocol_drops)
          fail($sformatf("DROPS reads %h during traffic, model %0d to %0d and %0d to %0d", data, low_overrun,
                         overrun_drops, low_protocol, protocol_drops));
    endcase
  endtask

  // run: random spacing around I
  task automatic run_random();
    int count;
    int spacing;
    bit streaming;
    load_image(SET_MAIN);
    ctrl_write(32'h1, 1'b0);
    junk_idle = 1'b1;
    count = 100;
    streaming = 1'b1;
    fork
      begin
        for (int n = 0; n < count; n++) begin
          case ($urandom_range(3))
            0, 1: spacing = interval;
            2: spacing = interval + $urandom_range(interval - 1, 1);
            default: spacing = interval - $urandom_range(interval - 4, 1);
          endcase
          send_spaced(make_case(SET_MAIN, $urandom_range(set_size[SET_MAIN] - 1)), spacing);
        end
        drive_idle(1);
        streaming = 1'b0;
      end
      begin
        while (streaming)
          read_during_traffic();
      end
    join
    drain();
    check_status("after random traffic");
    $display("random traffic: %0d jets, %0d accepted, %0d dropped", count, results_seen, overrun_drops);
  endtask

  // run: both DROPS fields up to saturation
  task automatic run_saturate();
    int index;
    bit below;
    load_image(SET_MAIN);
    ctrl_write(32'h1, 1'b0);
    send_spaced(make_case(SET_MAIN, 0), interval);

    // first beats cut by an idle cycle, far from any accepted jet
    while (protocol_events < 'hffff + 2) begin
      drive_beat(1'b1, '0, -1);
      drive_idle(1);
      if (protocol_events == 'hfffd) begin
        drive_idle(4);
        check_status("one protocol drop below saturation");
      end
    end
    drive_idle(4);
    check_status("protocol drops saturated");

    // whole jets four cycles apart, so all but one in each I are dropped
    index = 1;
    below = 1'b0;
    while (overrun_events < 'hffff + 2) begin
      send_jet(make_case(SET_MAIN, index % set_size[SET_MAIN]));
      index++;
      if (overrun_events == 'hfffe && !below) begin
        below = 1'b1;
        drive_idle(4);
        expect_read(ADDR_DROPS, 32'hffffffff, {16'(protocol_drops), 16'(overrun_drops)},
                    "one overrun drop below saturation");
      end
    end
    drive_idle(1);
    drain();
    check_status("overrun drops saturated");
    drops_clear(32'h0);
    check_status("after clearing saturated counts");
  endtask

  // run selection
  initial begin
    errors = 0;
    clk_edge = 0;
    checks_on = 1'b0;
    cfg_checks_on = 1'b0;
    cfg_prev_ack = 1'b0;
    cfg_req_sampled = 1'b0;
    cfg_reset_sampled = 1'b0;
    cfg_reset_recent = 4;
    junk_idle = 1'b0;
    model_enable = 1'b0;
    ctrl_window = 1'b0;
    window_tentative = 1'b0;
    in_jet = 1'b0;
    jet_beats = 0;
    jet_start = 0;
    jet_number = 0;
    jet_case = -1;
    jet_ok = 1'b0;
    jet_optional = 1'b0;
    have_reference = 1'b0;
    reference_start = 0;
    next_number = 0;
    overrun_drops = 0;
    protocol_drops = 0;
    overrun_flag = 1'b0;
    protocol_flag = 1'b0;
    refused_flag = 1'b0;
    foreach (sram_known[r])
      sram_known[r] = 1'b0;
    jets_started = 0;
    overrun_events = 0;
    protocol_events = 0;
    flushed = 0;
    results_seen = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    cut_seen = 1'b0;
    cut_number = 0;
    measure_spacing = 1'b0;
    spacing_previous = -1;
    spacing_min = 1 << 30;
    spacing_max = 0;
    spacing_count = 0;
    cfg_to_ack = 0;
    cfg_total = 0;
    cfg_ack_time = 0;
    core_reset_time = 0;
    core_release_time = 0;
    swept_sample_time = 0;
    swept_ack_rise = 0;
    cfg_end_time = -1;
    lanes = 0;
    interval = 0;
    latency = 0;
    cin_valid = 1'b0;
    cin_first = 1'b0;
    cin_data = '0;
    cin_case = -1;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("run %s, seed %0d", test_name, seed);

    read_set(SET_MAIN, "main");
    read_set(SET_EDGE, "edge");
    read_set(SET_FLAT, "flat");
    fill_padding_set();
    initial_reset();
    read_capability();
    if (test_name == "saturate")
      watchdog_limit = 1200000;
    else if (test_name == "reset_core_xfer")
      watchdog_limit = 1000000;
    else if (test_name == "reset_both_xfer")
      watchdog_limit = 200000;
    else
      watchdog_limit = 40000 + 600 * interval;

    case (test_name)
      "workload": run_workload();
      "offsets": run_offsets();
      "overrun": run_overrun();
      "edge": run_edge();
      "protocol": run_protocol();
      "regs": run_regs();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "reset_core_xfer": run_reset_core_xfer();
      "reset_both_xfer": run_reset_both_xfer();
      "random": run_random();
      "saturate": run_saturate();
      default: abort_run({"unknown test ", test_name});
    endcase

    drive_idle(1);
    drain();
    if (pending.size() != 0)
      fail($sformatf("%0d results still missing at the end", pending.size()));
    $display("%0d jets started, %0d results checked, %0d clk cycles", jets_started, results_seen, clk_edge);
    $display("FIGURE lanes %0d", lanes);
    if (results_seen > 0) begin
      $display("FIGURE latency %0d", latency_max);
      $display("FIGURE min_latency %0d", latency_min);
    end
    if (test_name == "workload" && spacing_count > 0)
      $display("FIGURE interval %0d", spacing_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
