`timescale 1ns/1ps

// Self-checking testbench of pcd_top. Every accepted beat is followed at the
// ports: channel beats update a copy of the channel memory in acceptance
// order, each accepted vector takes a snapshot of the set it names, and each
// sign beat is compared bit for bit with the reference arithmetic. Parameter
// sets are kept in commit order, and a vector may use any set from the one
// that was surely active when it was accepted to the newest one committed,
// never an older one than the vector before it. After a core reset that meets
// a commit, the COMMIT reads on either side of the reset's onset decide
// whether the vectors that follow must use the staged or the reset set.
module pcd_tb;
  import pcd_tb_model::*;

  localparam int RING = 1024;
  localparam int MAX_VECTORS = 4096;
  localparam int MAX_BEATS = 16384;
  localparam int HELD_LIMIT = 512;

  // Reset timing in edges, counting the first edge that samples the new pin
  // level as edge 1. Cycle k after a pin change lies between edges k and k + 1,
  // so a level held from cycle k on is first sampled at edge k + 1.
  localparam int RESET_ONSET = 4;
  localparam int READY_FIRST = 4;
  localparam int READY_LAST = 9;
  localparam int APB_ONSET = 4;
  localparam int APB_SETTLE = 4;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int LONG_RESET_CYCLES = 80;

  localparam int MAX_ERRORS = 20;
  localparam realtime NEVER = 1.0e15;

  // The loader waits two cycles whenever a beat goes to another slice than the
  // beat before it, so only longer stalls count as a stalled channel stream.
  localparam int SWITCH_STALL = 2;

  // The bank interlock lets beats go when a sign vector is formed, a few cycles
  // before it reaches sgn_tdata, so beat timing is judged against the sign
  // beat with this margin.
  localparam int SIGN_PATH = 16;

  // Sign latency of a vector accepted into an idle design, with 4 lanes and
  // with 8. The start waits for the first forward slot that begins in the
  // sixth cycle after acceptance or later.
  localparam int QUIET_CYCLES = 64;
  localparam int START_DELAY = 6;
  localparam int SLOT_TO_SIGN_4 = 1008;
  localparam int SLOT_TO_SIGN_8 = 512;

  localparam int SCAN_PORTS = 48;
  localparam logic [23:0] ID_FIXED = 24'h5043_01;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_TAU = 12'h004;
  localparam logic [11:0] ADDR_BETA = 12'h008;
  localparam logic [11:0] ADDR_RHO = 12'h00C;
  localparam logic [11:0] ADDR_COMMIT = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;

  localparam parameter_set_t RESET_SET = '{tau: 112, beta: 88, rho: 1024};

  typedef struct packed {
    logic [127:0] data;
    logic [10:0] user;
    logic [15:0] gap;
    logic [15:0] tag;
    logic link;
  } beat_t;

  typedef struct packed {
    logic bank;
    logic [3:0] set;
    logic [5:0] antenna;
    longint accept_cycle;
    int blocker;
  } pending_beat_t;

  typedef enum int {CORE_RUN, CORE_RESET, CORE_RELEASE} core_phase_t;
  typedef enum int {COMMIT_NONE, COMMIT_PENDING, COMMIT_DISTURBED} commit_state_t;
  typedef enum int {OUTCOME_OPEN, OUTCOME_STAGED, OUTCOME_RESET} commit_outcome_t;
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_ONE} ready_mode_t;
  typedef enum int {APB_IDLE, APB_RESET, APB_DELAY, APB_SETUP, APB_ACCESS} apb_state_t;

  // Ports
  logic clk;
  logic rst_n;
  logic apb_clk;
  logic apb_rst_n;
  logic sym_tvalid;
  wire sym_tready;
  logic [127:0] sym_tdata;
  logic [4:0] sym_tuser;
  logic chl_tvalid;
  wire chl_tready;
  logic [127:0] chl_tdata;
  logic [10:0] chl_tuser;
  wire sgn_tvalid;
  logic sgn_tready;
  wire [127:0] sgn_tdata;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [SCAN_PORTS-1:0] scan_in;
  wire [SCAN_PORTS-1:0] scan_out;

  pcd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .sym_tvalid(sym_tvalid),
    .sym_tready(sym_tready),
    .sym_tdata(sym_tdata),
    .sym_tuser(sym_tuser),
    .chl_tvalid(chl_tvalid),
    .chl_tready(chl_tready),
    .chl_tdata(chl_tdata),
    .chl_tuser(chl_tuser),
    .sgn_tvalid(sgn_tvalid),
    .sgn_tready(sgn_tready),
    .sgn_tdata(sgn_tdata),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  real apb_period_ns;
  real apb_phase_ns;
  int errors;
  int lanes;
  bit lanes_known;
  int scale;
  logic [31:0] id_value;

  // Core reset tracking
  core_phase_t core_phase;
  bit core_judged;
  int core_low_edges;
  int core_high_edges;
  int sym_rise_edge;
  int chl_rise_edge;
  int sym_first_take_edge;
  int chl_first_take_edge;
  longint sym_rise_cycle;
  longint cycle;
  realtime reset_fall_time;
  realtime reset_rise_time;
  realtime hold_start_time;
  realtime hold_end_time;
  realtime core_run_time;

  // APB reset tracking and master
  apb_state_t apb_state;
  bit apb_request;
  bit apb_done;
  logic [11:0] apb_request_address;
  bit apb_request_write;
  logic [31:0] apb_request_data;
  int apb_request_reset;
  bit apb_request_access;
  int apb_request_delay;
  logic [31:0] apb_read_data;
  bit apb_read_error;
  int apb_reset_left;
  int apb_delay_left;
  int apb_waited;
  bit apb_judged;
  bit apb_held;
  int apb_low_edges;
  int apb_high_edges;
  longint apb_cycle;
  realtime apb_sample_time;
  realtime apb_end_time;
  longint apb_end_cycle;
  bit apb_polling;
  bit apb_poll_transfer;
  realtime poll_zero_time;

  // Channel memory as accepted
  column_t channel [2][16][64];
  bit dirty [2][16][64];
  pending_beat_t pending [$];
  int last_vector_on_bank [2];

  // Vectors and beats by their order of acceptance
  int accepted_vectors;
  int output_vectors;
  int flushed_vectors;
  column_t vector_columns [RING][64];
  logic [127:0] vector_symbols [RING];
  logic [4:0] vector_user [MAX_VECTORS];
  int vector_tag [MAX_VECTORS];
  int vector_lowest [MAX_VECTORS];
  int vector_set_index [MAX_VECTORS];
  longint vector_accept_cycle [MAX_VECTORS];
  longint vector_out_cycle [MAX_VECTORS];
  realtime vector_out_time [MAX_VECTORS];
  int accepted_beats;
  longint beat_accept_cycle [MAX_BEATS];

  // Parameter sets in commit order
  parameter_set_t parameter_sets [$];
  int definite_index;
  int latest_index;
  int last_used_index;
  commit_state_t commit_state;
  int commit_index;
  longint commit_write_cycle;
  int cancelled_index;
  longint cancelled_cycle;
  parameter_set_t staged;

  // Commit met by the latest core reset
  int reset_set_index;
  int reset_first_vector;
  bit commit_cancelled;
  commit_outcome_t commit_outcome;
  commit_outcome_t demanded_outcome;
  realtime commit_one_time;
  realtime commit_zero_time;
  string commit_context;

  // Case files
  logic [127:0] case_channel [2048];
  logic [31:0] case_parameters [3];
  logic [127:0] case_symbols [48];
  logic [7:0] case_user [48];
  logic [127:0] case_signs [48];
  int case_mismatches;

  // Loops over the columns of a set and the bytes of a column take these
  // variables as their bounds, so that they stay loops and are not unrolled
  // into every call.
  int set_columns;
  int column_bytes;

  // Stream drivers
  beat_t sym_items [$];
  beat_t chl_items [$];
  ready_mode_t sgn_mode;
  int sgn_ready_percent;
  logic [15:0] sym_tag;

  // Parameter sets seen and demanded after resets in a commit
  int outcome_counts [3];
  int demand_counts [3];

  // Checks switched on by the tests
  bit expect_sym_ready;
  bit expect_chl_ready;
  bit sgn_hold;
  logic [127:0] sgn_held;
  int sign_wait;
  int beat_wait;
  int chl_stall_run;

  // Sign latency of a vector accepted into an idle design
  longint last_sign_cycle;
  longint last_beat_cycle;
  int timed_vector;
  longint timed_cycle;
  int timed_offset;
  int latency_offset;
  int latency_checks;

  // Commit times within a vector's period, in the sweep over vector starts
  bit commit_marks [1024];

  // Reporting
  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL: too many errors, stopping");
      $finish;
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition)
      fail(message);
  endfunction

  task automatic finish_run();
    if (core_phase != CORE_RUN)
      fail("run ended while the core was in reset");
    if (sym_items.size() != 0 || chl_items.size() != 0)
      fail($sformatf("run ended with %0d vectors and %0d beats not sent", sym_items.size(), chl_items.size()));
    if (errors == 0 && case_mismatches == 0) begin
      $display("%0d vectors checked, %0d flushed by resets, %0d beats, %0d sign latencies",
               output_vectors - flushed_vectors, flushed_vectors, accepted_beats, latency_checks);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors, %0d case mismatches)", errors, case_mismatches);
    end
    $finish;
  endtask

  // Clocks, started once the run's settings are read
  task automatic run_clocks();
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(apb_phase_ns);
        forever begin
          #(apb_period_ns / 2.0);
          apb_clk = ~apb_clk;
        end
      end
      begin
        #800000.0;
        fail("watchdog");
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    join_none
  endtask

  // Reference model at one parameter set
  function automatic logic [127:0] expected_signs(input int number, input parameter_set_t parameters);
    column_t columns [ANTENNAS];
    for (int a = 0; a < ANTENNAS; a++)
      columns[a] = vector_columns[number % RING][a];
    return precode(columns, vector_symbols[number % RING], parameters);
  endfunction

  function automatic string set_text(input parameter_set_t parameters);
    return $sformatf("tau %0d beta %0d rho %0d", parameters.tau, parameters.beta, parameters.rho);
  endfunction

  // Model of accepted traffic
  function automatic void core_reset_onset();
    int reset_index;

    // Vectors in flight are lost, and beats not surely written become unknown
    for (int number = output_vectors; number < accepted_vectors; number++)
      vector_set_index[number] = -1;
    flushed_vectors += accepted_vectors - output_vectors;
    output_vectors = accepted_vectors;
    foreach (pending[i])
      dirty[pending[i].bank][pending[i].set][pending[i].antenna] = 1'b1;
    pending.delete();
    last_vector_on_bank[0] = -1;
    last_vector_on_bank[1] = -1;
    sgn_hold = 1'b0;
    sign_wait = 0;
    beat_wait = 0;
    sym_rise_cycle = -1;
    last_sign_cycle = -1000000;
    last_beat_cycle = -1000000;
    timed_vector = -1;

    // A commit that the previous core reset met and that is still pending
    // reached the core when that reset ended
    if (commit_state == COMMIT_DISTURBED && commit_outcome == OUTCOME_STAGED)
      demand_staged();

    // The reset set becomes active, and a pending commit may follow it
    parameter_sets.push_back(RESET_SET);
    reset_index = parameter_sets.size() - 1;
    definite_index = reset_index;
    latest_index = reset_index;
    last_used_index = reset_index;
    reset_set_index = reset_index;
    reset_first_vector = accepted_vectors;
    hold_start_time = NEVER;
    hold_end_time = NEVER;
    commit_outcome = OUTCOME_OPEN;
    demanded_outcome = commit_state == COMMIT_NONE ? OUTCOME_RESET : OUTCOME_OPEN;
    commit_cancelled = 1'b0;
    // A commit that an APB reset cancelled just before may still reach the core after this reset.
    if (commit_state == COMMIT_NONE && cancelled_index >= 0 && cycle - cancelled_cycle < 100) begin
      commit_index = cancelled_index;
      commit_state = COMMIT_DISTURBED;
      commit_cancelled = 1'b1;
      cancelled_index = -1;
    end
    if (commit_state != COMMIT_NONE) begin
      parameter_sets.push_back(parameter_sets[commit_index]);
      commit_index = reset_index + 1;
      latest_index = commit_index;
      commit_state = COMMIT_DISTURBED;
    end
  endfunction

  // Sets demanded after a core reset that met a commit. A commit pending when
  // the reset took hold brings the staged set to every vector accepted after
  // the reset, and one already complete leaves the reset set.
  function automatic void demand_staged();
    if (definite_index < commit_index)
      definite_index = commit_index;
    for (int number = reset_first_vector; number < accepted_vectors; number++) begin
      if (vector_lowest[number] < commit_index)
        vector_lowest[number] = commit_index;
      if (number < output_vectors && vector_set_index[number] >= 0
          && parameter_sets[vector_set_index[number]] != parameter_sets[commit_index])
        fail($sformatf("vector %0d ran on %s after a core reset that met a pending commit, expected the staged %s%s",
                       number, set_text(parameter_sets[vector_set_index[number]]),
                       set_text(parameter_sets[commit_index]), commit_context));
    end
  endfunction

  function automatic void demand_reset();
    for (int number = reset_first_vector; number < output_vectors; number++)
      if (vector_set_index[number] == commit_index && parameter_sets[commit_index] != parameter_sets[reset_set_index])
        fail($sformatf("vector %0d ran on the staged %s after a core reset that came after its commit completed%s",
                       number, set_text(parameter_sets[commit_index]), commit_context));
    parameter_sets[commit_index] = parameter_sets[reset_set_index];
  endfunction

  function automatic void accept_beat(input logic [10:0] user, input logic [127:0] data);
    pending_beat_t entry;
    channel[user[10]][user[9:6]][user[5:0]] = data;
    dirty[user[10]][user[9:6]][user[5:0]] = 1'b0;
    entry.bank = user[10];
    entry.set = user[9:6];
    entry.antenna = user[5:0];
    entry.accept_cycle = cycle;
    entry.blocker = last_vector_on_bank[user[10]];
    pending.push_back(entry);
    if (accepted_beats < MAX_BEATS)
      beat_accept_cycle[accepted_beats] = cycle;
    else
      fail("too many beats for the bench's tables");
    accepted_beats++;
  endfunction

  function automatic void accept_vector(input logic [4:0] user, input logic [127:0] data, input logic [15:0] tag);
    int number;
    bit unknown;
    number = accepted_vectors;
    if (number >= MAX_VECTORS) begin
      fail("too many vectors for the bench's tables");
      return;
    end
    if (accepted_vectors - output_vectors >= HELD_LIMIT)
      fail("a vector was accepted while 512 were already held");
    unknown = 1'b0;
    for (int a = 0; a < ANTENNAS; a++) begin
      vector_columns[number % RING][a] = channel[user[4]][user[3:0]][a];
      unknown |= dirty[user[4]][user[3:0]][a];
    end
    if (unknown)
      fail($sformatf("vector %0d names bank %0d set %0d, which a core reset left unknown", number, user[4], user[3:0]));
    vector_symbols[number % RING] = data;
    vector_user[number] = user;
    vector_tag[number] = int'(tag);
    vector_lowest[number] = definite_index;
    vector_accept_cycle[number] = cycle;
    vector_out_cycle[number] = -1;
    vector_set_index[number] = -1;
    last_vector_on_bank[user[4]] = number;
    accepted_vectors++;
  endfunction

  function automatic void check_sign(input logic [127:0] signs);
    int number;
    int lowest;
    logic [127:0] expected;
    bit found;
    number = output_vectors;
    if (number >= accepted_vectors) begin
      fail("sign beat with no vector outstanding");
      return;
    end
    output_vectors++;
    vector_out_cycle[number] = cycle;
    vector_out_time[number] = $realtime;
    lowest = vector_lowest[number] > last_used_index ? vector_lowest[number] : last_used_index;
    found = 1'b0;
    for (int index = lowest; index <= latest_index && !found; index++) begin
      if (index > lowest && parameter_sets[index] == parameter_sets[index-1])
        continue;
      expected = expected_signs(number, parameter_sets[index]);
      if (expected == signs) begin
        found = 1'b1;
        last_used_index = index;
        vector_set_index[number] = index;
      end
    end
    if (!found) begin
      string seen;
      seen = "";
      for (int index = latest_index; index >= 0 && seen == ""; index--)
        if (expected_signs(number, parameter_sets[index]) == signs)
          seen = $sformatf(", which %s gives", set_text(parameter_sets[index]));
      expected = expected_signs(number, parameter_sets[lowest]);
      fail($sformatf("vector %0d (bank %0d set %0d, accepted at cycle %0d): sign vector %h, expected %h with %s%s%s%s",
                     number, vector_user[number][4], vector_user[number][3:0], vector_accept_cycle[number],
                     signs, expected, set_text(parameter_sets[lowest]),
                     latest_index > lowest ? $sformatf(" or a set up to %s", set_text(parameter_sets[latest_index])) : "",
                     seen, commit_context));
    end
    if (vector_tag[number] > 0) begin
      expected = expected_signs(number, parameter_sets[found ? last_used_index : lowest]);
      if (expected != case_signs[vector_tag[number]-1]) begin
        case_mismatches++;
        $display("BENCH FAIL: case vector %0d, the bench's model gives %h and the case file %h",
                 vector_tag[number] - 1, expected, case_signs[vector_tag[number]-1]);
      end
    end
  endfunction

  // The slot sequence restarts with the core reset, and forward slots begin
  // one cycle before sym_tready rises and then in slots 0 and 1 of every four.
  function automatic void time_vector(input int number);
    int phase;
    int offset;
    int delay;
    phase = 16 * scale;
    offset = int'((cycle + START_DELAY - sym_rise_cycle + 1) % (4 * phase));
    if (offset == 0 || offset == phase)
      delay = 0;
    else if (offset < phase)
      delay = phase - offset;
    else
      delay = 4 * phase - offset;
    timed_vector = number;
    timed_offset = offset;
    timed_cycle = cycle + START_DELAY + delay + (lanes == 8 ? SLOT_TO_SIGN_8 : SLOT_TO_SIGN_4) + latency_offset;
  endfunction

  function automatic void check_latency();
    longint accepted;
    if (timed_vector < 0 || output_vectors != timed_vector)
      return;
    accepted = vector_accept_cycle[timed_vector];
    if (cycle < timed_cycle && sgn_tvalid) begin
      fail($sformatf("sign beat of vector %0d valid %0d cycles after it was accepted into an idle design, expected %0d",
                     timed_vector, cycle - accepted, timed_cycle - accepted));
      latency_checks++;
      timed_vector = -1;
    end else if (cycle == timed_cycle) begin
      if (!sgn_tvalid)
        fail($sformatf("no sign beat %0d cycles after vector %0d was accepted into an idle design",
                       cycle - accepted, timed_vector));
      latency_checks++;
      timed_vector = -1;
    end
  endfunction

  // Beats are taken as surely written 64 cycles after the vectors ahead of them on their bank have left.
  function automatic void retire_pending();
    longint release_cycle;
    while (pending.size() > 0) begin
      release_cycle = pending[0].accept_cycle;
      if (pending[0].blocker >= 0) begin
        if (pending[0].blocker >= output_vectors)
          break;
        if (vector_out_cycle[pending[0].blocker] > release_cycle)
          release_cycle = vector_out_cycle[pending[0].blocker];
      end
      if (cycle < release_cycle + 64)
        break;
      void'(pending.pop_front());
    end
  endfunction

  // Core monitor and stream drivers
  always @(posedge clk) begin
    bit chl_take;
    bit sym_take;
    bit sgn_take;
    bit idle_take;
    bit link_now;
    int held;
    beat_t item;

    cycle++;
    chl_take = chl_tvalid && chl_tready;
    sym_take = sym_tvalid && sym_tready;
    sgn_take = sgn_tvalid && sgn_tready;

    if (!rst_n) begin
      if (core_phase != CORE_RESET) begin
        core_reset_onset();
        core_low_edges = 0;
      end
      core_phase = CORE_RESET;
      core_low_edges++;
      if (core_low_edges == RESET_ONSET - 1)
        hold_start_time = $realtime;
      if (core_low_edges == RESET_ONSET)
        hold_end_time = $realtime;
      if (core_judged && chl_take)
        dirty[chl_tuser[10]][chl_tuser[9:6]][chl_tuser[5:0]] = 1'b1;
      if (core_low_edges >= RESET_ONSET) begin
        core_judged = 1'b1;
        check(!sym_tready, "sym_tready high during core reset");
        check(!chl_tready, "chl_tready high during core reset");
        check(!sgn_tvalid, "sgn_tvalid high during core reset");
      end
    end else begin
      if (core_phase == CORE_RESET) begin
        core_phase = CORE_RELEASE;
        core_high_edges = 0;
        sym_rise_edge = 0;
        chl_rise_edge = 0;
        sym_first_take_edge = 0;
        chl_first_take_edge = 0;
      end
      if (core_phase == CORE_RELEASE) begin
        core_high_edges++;
        if (sym_tready && sym_rise_edge == 0) begin
          sym_rise_edge = core_high_edges;
          sym_rise_cycle = cycle;
        end
        if (chl_tready && chl_rise_edge == 0)
          chl_rise_edge = core_high_edges;
        if (core_judged) begin
          check(!sgn_tvalid, "sgn_tvalid high right after core reset");
          check(!(sym_tready && core_high_edges < READY_FIRST),
                $sformatf("sym_tready rose in cycle %0d after rst_n rose", core_high_edges - 1));
          check(!(chl_tready && core_high_edges < READY_FIRST),
                $sformatf("chl_tready rose in cycle %0d after rst_n rose", core_high_edges - 1));
          check(!(core_high_edges == READY_LAST && (sym_rise_edge == 0 || chl_rise_edge == 0)),
                "sym_tready or chl_tready still low 8 cycles after rst_n rose");
        end
        if ((sym_rise_edge != 0 && chl_rise_edge != 0) || core_high_edges >= READY_LAST) begin
          core_phase = CORE_RUN;
          core_run_time = $realtime;
        end
      end
      if (core_judged) begin
        if (sym_take && sym_first_take_edge == 0)
          sym_first_take_edge = core_high_edges;
        if (chl_take && chl_first_take_edge == 0)
          chl_first_take_edge = core_high_edges;
        held = accepted_vectors - output_vectors;
        if (held >= HELD_LIMIT && sym_tready)
          fail("sym_tready high while 256 vectors wait behind 256 reserved signs");
        if (sgn_tvalid && held == 0)
          fail("sgn_tvalid high with no vector outstanding");
        if (sgn_hold && !sgn_tvalid)
          fail("sgn_tvalid fell before the beat was taken");
        if (sgn_hold && sgn_tvalid && sgn_tdata != sgn_held)
          fail("sgn_tdata changed while the beat waited");
        if (expect_sym_ready && sym_tvalid && !sym_tready)
          fail("symbol stream stalled");
        if (chl_tvalid && !chl_tready)
          chl_stall_run++;
        else
          chl_stall_run = 0;
        if (expect_chl_ready && chl_stall_run > SWITCH_STALL)
          fail($sformatf("channel stream stalled for %0d cycles", chl_stall_run));
        check_latency();
        idle_take = sym_take && lanes_known && sym_rise_cycle >= 0 && accepted_vectors == output_vectors
                    && !chl_take && cycle - last_sign_cycle > QUIET_CYCLES && cycle - last_beat_cycle > QUIET_CYCLES;
        if (chl_take) begin
          accept_beat(chl_tuser, chl_tdata);
          last_beat_cycle = cycle;
        end
        if (sym_take)
          accept_vector(sym_tuser, sym_tdata, sym_tag);
        if (idle_take && accepted_vectors > output_vectors)
          time_vector(accepted_vectors - 1);
        if (sgn_take) begin
          check_sign(sgn_tdata);
          last_sign_cycle = cycle;
        end
        sgn_hold = sgn_tvalid && !sgn_tready;
        sgn_held = sgn_tdata;
        if (sgn_take || accepted_vectors == output_vectors)
          sign_wait = 0;
        else if (sgn_tready)
          sign_wait++;
        if (sign_wait > 4000 * scale)
          fail("no sign vector for 4000 cycles with vectors outstanding and sgn_tready high");
        if (chl_tvalid && !chl_tready)
          beat_wait++;
        else
          beat_wait = 0;
        if (beat_wait > 200000)
          fail("a channel beat waited 200000 cycles");
      end
    end
    retire_pending();

    // Channel driver
    link_now = 1'b0;
    if (!chl_tvalid || chl_take) begin
      chl_tvalid <= 1'b0;
      if (chl_items.size() > 0) begin
        if (chl_items[0].gap > 0) begin
          chl_items[0].gap--;
        end else begin
          item = chl_items.pop_front();
          chl_tdata <= item.data;
          chl_tuser <= item.user;
          chl_tvalid <= 1'b1;
          link_now = item.link;
        end
      end
    end

    // Symbol driver; a linked vector goes out with its linked beat
    if (!sym_tvalid || sym_take) begin
      sym_tvalid <= 1'b0;
      if (sym_items.size() > 0) begin
        if (sym_items[0].link ? link_now : sym_items[0].gap == 0) begin
          item = sym_items.pop_front();
          sym_tdata <= item.data;
          sym_tuser <= item.user[4:0];
          sym_tag <= item.tag;
          sym_tvalid <= 1'b1;
        end else if (!sym_items[0].link) begin
          sym_items[0].gap--;
        end
      end
    end

    // Sign stream readiness
    case (sgn_mode)
      READY_HIGH: sgn_tready <= 1'b1;
      READY_LOW: sgn_tready <= 1'b0;
      READY_RANDOM: sgn_tready <= $urandom_range(99) < sgn_ready_percent;
      READY_ONE: begin
        if (sgn_take) begin
          sgn_mode = READY_LOW;
          sgn_tready <= 1'b0;
        end else begin
          sgn_tready <= 1'b1;
        end
      end
      default: sgn_tready <= 1'b0;
    endcase
  end

  always @(negedge rst_n)
    reset_fall_time = $realtime;

  always @(posedge rst_n)
    reset_rise_time = $realtime;

  // APB monitor
  always @(posedge apb_clk) begin
    apb_cycle++;
    if (!apb_rst_n) begin
      if (apb_low_edges == 0) begin
        staged = RESET_SET;
        if (commit_state != COMMIT_NONE) begin
          cancelled_index = commit_index;
          cancelled_cycle = cycle;
        end
        commit_state = COMMIT_NONE;
      end
      apb_low_edges++;
      apb_high_edges = 0;
      if (apb_low_edges >= APB_ONSET) begin
        apb_judged = 1'b1;
        apb_held = 1'b1;
        check(!(apb_psel && apb_penable && apb_pready), "apb_pready high during APB reset");
      end
    end else begin
      apb_low_edges = 0;
      apb_high_edges++;
      if (apb_held && apb_high_edges <= APB_SETTLE)
        check(!(apb_psel && apb_penable && apb_pready),
              $sformatf("apb_pready high in cycle %0d after apb_rst_n rose", apb_high_edges - 1));
      if (apb_high_edges > APB_SETTLE)
        apb_held = 1'b0;
      if (apb_judged && apb_high_edges > APB_SETTLE)
        check(!(apb_psel && apb_penable && !apb_pready), "apb_pready low in an access phase");
    end

    // Master
    case (apb_state)
      APB_IDLE: begin
        if (apb_request) begin
          apb_request = 1'b0;
          if (apb_request_reset > 0) begin
            apb_rst_n <= 1'b0;
            apb_reset_left = apb_request_reset;
            apb_state = APB_RESET;
          end else begin
            apb_setup();
          end
        end else if (apb_polling) begin
          apb_poll_transfer = 1'b1;
          poll_setup();
        end
      end
      APB_RESET: begin
        apb_reset_left--;
        if (apb_reset_left == 0) begin
          apb_rst_n <= 1'b1;
          if (apb_request_access && apb_request_delay > 0) begin
            apb_delay_left = apb_request_delay;
            apb_state = APB_DELAY;
          end else if (apb_request_access) begin
            apb_setup();
          end else begin
            apb_done = 1'b1;
            apb_state = APB_IDLE;
          end
        end
      end
      APB_DELAY: begin
        apb_delay_left--;
        if (apb_delay_left == 0)
          apb_setup();
      end
      APB_SETUP: begin
        apb_sample_time = $realtime;
        apb_penable <= 1'b1;
        apb_waited = 0;
        apb_state = APB_ACCESS;
      end
      APB_ACCESS: begin
        if (apb_pready || (apb_waited > 64 && apb_rst_n)) begin
          if (!apb_pready)
            fail($sformatf("APB access to %03h got no apb_pready", apb_paddr));
          apb_read_data = apb_prdata;
          apb_read_error = apb_pslverr;
          apb_end_time = $realtime;
          apb_end_cycle = cycle;
          if (apb_poll_transfer) begin
            check(!apb_pslverr, "COMMIT read got apb_pslverr");
            note_commit_read(apb_prdata, apb_sample_time);
            if (!apb_prdata[0])
              poll_zero_time = apb_sample_time;
          end
          if (apb_poll_transfer && apb_polling) begin
            poll_setup();
          end else begin
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            apb_pwrite <= 1'b0;
            if (!apb_poll_transfer)
              apb_done = 1'b1;
            apb_poll_transfer = 1'b0;
            apb_state = APB_IDLE;
          end
        end
        apb_waited++;
      end
      default: apb_state = APB_IDLE;
    endcase
  end

  function automatic void apb_setup();
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_paddr <= apb_request_address;
    apb_pwrite <= apb_request_write;
    apb_pwdata <= apb_request_data;
    apb_state = APB_SETUP;
  endfunction

  // COMMIT reads back to back, each setup phase right after the access before it
  function automatic void poll_setup();
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_paddr <= ADDR_COMMIT;
    apb_pwrite <= 1'b0;
    apb_pwdata <= '0;
    apb_state = APB_SETUP;
  endfunction

  // Waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_apb_cycles(input int count);
    repeat (count) @(posedge apb_clk);
    @(negedge clk);
  endtask

  task automatic wait_beats_sent();
    int waited;
    waited = 0;
    while (chl_items.size() > 0 || chl_tvalid) begin
      @(negedge clk);
      waited++;
      if (waited > 400000) begin
        fail("channel beats not taken");
        return;
      end
    end
  endtask

  task automatic wait_vectors_done();
    int waited;
    waited = 0;
    while (sym_items.size() > 0 || sym_tvalid || output_vectors < accepted_vectors) begin
      @(negedge clk);
      waited++;
      if (waited > 400000) begin
        fail("vectors did not finish");
        return;
      end
    end
  endtask

  task automatic wait_outputs(input int target);
    int waited;
    waited = 0;
    while (output_vectors < target) begin
      @(negedge clk);
      waited++;
      if (waited > 400000) begin
        fail($sformatf("sign vector %0d never came", target - 1));
        return;
      end
    end
  endtask

  task automatic wait_accepted(input int target, input int limit);
    int waited;
    waited = 0;
    while (accepted_vectors < target) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("vector %0d not accepted within %0d cycles", target - 1, limit));
        return;
      end
    end
  endtask

  function automatic int beats_before(input int first, input longint limit);
    int count;
    count = 0;
    for (int k = first; k < accepted_beats; k++)
      if (beat_accept_cycle[k] < limit)
        count++;
    return count;
  endfunction

  // Random data
  function automatic logic [7:0] channel_component(input int kind);
    int value;
    case (kind)
      0: value = $urandom_range(56) + $urandom_range(56) + $urandom_range(56) + $urandom_range(56) - 112;
      1: value = $urandom_range(255) - 128;
      default: begin
        case ($urandom_range(5))
          0, 1: value = -128;
          2, 3: value = 127;
          4: value = -1;
          default: value = $urandom_range(255) - 128;
        endcase
      end
    endcase
    return 8'(value);
  endfunction

  function automatic column_t random_column(input int kind);
    column_t column;
    for (int b = 0; b < column_bytes; b++)
      column[8*b +: 8] = channel_component(kind);
    return column;
  endfunction

  function automatic logic [127:0] random_symbols(input int kind);
    logic [127:0] symbols;
    for (int b = 0; b < column_bytes; b++) begin
      if (kind == 0)
        symbols[8*b +: 7] = 7'($urandom_range(127));
      else
        symbols[8*b +: 7] = $urandom_range(1) ? 7'h40 : 7'h3F;
      symbols[8*b+7] = 1'($urandom_range(1));
    end
    return symbols;
  endfunction

  function automatic parameter_set_t random_set();
    parameter_set_t parameters;
    parameters.tau = 16 + $urandom_range(112);
    parameters.beta = 40 + $urandom_range(40);
    parameters.rho = 128 + $urandom_range(1024);
    return parameters;
  endfunction

  // Stream requests
  function automatic void send_beat(input int bank, input int set, input int antenna, input column_t data, input int gap);
    beat_t item;
    item.data = data;
    item.user = {1'(bank), 4'(set), 6'(antenna)};
    item.gap = 16'(gap);
    item.tag = '0;
    item.link = 1'b0;
    chl_items.push_back(item);
  endfunction

  function automatic void send_vector(input int bank, input int set, input logic [127:0] symbols, input int gap,
                                      input int tag);
    beat_t item;
    item.data = symbols;
    item.user = {6'd0, 1'(bank), 4'(set)};
    item.gap = 16'(gap);
    item.tag = 16'(tag);
    item.link = 1'b0;
    sym_items.push_back(item);
  endfunction

  function automatic void link_last_items();
    chl_items[chl_items.size()-1].link = 1'b1;
    sym_items[sym_items.size()-1].link = 1'b1;
  endfunction

  function automatic void load_set(input int bank, input int set, input int kind);
    for (int antenna = 0; antenna < set_columns; antenna++)
      send_beat(bank, set, antenna, random_column(kind), 0);
  endfunction

  function automatic void send_random_vector(input int bank, input int set, input int gap);
    send_vector(bank, set, random_symbols(0), gap, 0);
  endfunction

  // APB master, served by the APB process above
  task automatic apb_request_wait();
    apb_done = 1'b0;
    apb_request = 1'b1;
    wait (apb_done);
    @(negedge clk);
  endtask

  task automatic apb_transfer(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    apb_request_address = address;
    apb_request_write = write;
    apb_request_data = wdata;
    apb_request_reset = 0;
    apb_request_access = 1'b1;
    apb_request_delay = 0;
    apb_request_wait();
    rdata = apb_read_data;
    error = apb_read_error;
  endtask

  // APB reset of the given length, and if asked a read whose setup phase is
  // the given cycle after apb_rst_n rises (0 for the first cycle)
  task automatic apb_reset_access(input int cycles, input bit access, input int delay, input logic [11:0] address,
                                  output logic [31:0] rdata, output bit error);
    apb_request_address = address;
    apb_request_write = 1'b0;
    apb_request_data = '0;
    apb_request_reset = cycles;
    apb_request_access = access;
    apb_request_delay = delay;
    apb_request_wait();
    rdata = apb_read_data;
    error = apb_read_error;
  endtask

  function automatic void note_write(input logic [11:0] address, input logic [31:0] data);
    case (address & 12'hFFC)
      ADDR_TAU: staged.tau = int'(data[7:0]);
      ADDR_BETA: staged.beta = int'(data[7:0]);
      ADDR_RHO: staged.rho = int'(data[11:0]);
      ADDR_COMMIT: begin
        if (data[0]) begin
          parameter_sets.push_back(staged);
          commit_index = parameter_sets.size() - 1;
          latest_index = commit_index;
          commit_state = COMMIT_PENDING;
          commit_write_cycle = apb_cycle;
          commit_one_time = apb_end_time;
          if (apb_end_time > hold_end_time && core_reset_at(apb_end_time)) begin
            commit_state = COMMIT_DISTURBED;
            commit_outcome = OUTCOME_STAGED;
            commit_cancelled = 1'b0;
          end
        end
      end
      default: ;
    endcase
  endfunction

  function automatic bit core_reset_at(input realtime moment);
    return moment > reset_fall_time && (reset_rise_time < reset_fall_time || moment < reset_rise_time);
  endfunction

  // A read gives COMMIT as it was just before the end of its setup phase.
  // Reads of 1 after the core reset took hold (its fourth edge at the latest)
  // or of 0 before it (its third edge at the earliest) decide the set that
  // follows the reset. COMMIT may fall during the reset only within two APB
  // cycles of the reset taking hold.
  function automatic void note_commit_read(input logic [31:0] data, input realtime sample_time);
    if (data[0] && commit_state == COMMIT_NONE)
      fail("COMMIT reads pending with no commit written");
    if (commit_state == COMMIT_DISTURBED && !commit_cancelled) begin
      if (data[0] && sample_time > hold_end_time)
        commit_outcome = OUTCOME_STAGED;
      if (!data[0] && sample_time < hold_start_time)
        commit_outcome = OUTCOME_RESET;
      if (!data[0] && sample_time > hold_end_time && core_reset_at(sample_time)
          && commit_one_time >= hold_end_time + 2.0 * apb_period_ns)
        fail($sformatf("COMMIT read 0 at %0.3f ns in a core reset that took hold at %0.3f ns, and read 1 at %0.3f ns%s",
                       sample_time, hold_start_time, commit_one_time, commit_context));
    end
    if (data[0] && sample_time > commit_one_time)
      commit_one_time = sample_time;
    if (!data[0]) begin
      if (commit_state != COMMIT_NONE)
        commit_zero_time = sample_time;
      if (commit_state == COMMIT_PENDING && definite_index < commit_index)
        definite_index = commit_index;
      if (commit_state == COMMIT_DISTURBED) begin
        demanded_outcome = commit_outcome;
        if (commit_outcome == OUTCOME_STAGED)
          demand_staged();
        else if (commit_outcome == OUTCOME_RESET)
          demand_reset();
      end
      commit_state = COMMIT_NONE;
    end
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] rdata;
    bit error;
    apb_transfer(address, 1'b1, data, rdata, error);
    if (error != expect_error)
      fail($sformatf("write of %h to %03h: apb_pslverr %0d, expected %0d", data, address, error, expect_error));
    if (!error)
      note_write(address, data);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit expect_error;
    apb_transfer(address, 1'b0, 32'd0, data, error);
    expect_error = (address & 12'hFFC) >= 12'h018;
    if (error != expect_error)
      fail($sformatf("read of %03h: apb_pslverr %0d, expected %0d", address, error, expect_error));
    if (error && data != 0)
      fail($sformatf("erroneous read of %03h returned %h", address, data));
    if ((address & 12'hFFC) == ADDR_COMMIT && !error)
      note_commit_read(data, apb_sample_time);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data != expected)
      fail($sformatf("%s: register %03h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic expect_staged(input string what);
    reg_expect(ADDR_TAU, 32'(staged.tau), what);
    reg_expect(ADDR_BETA, 32'(staged.beta), what);
    reg_expect(ADDR_RHO, 32'(staged.rho), what);
  endtask

  task automatic expect_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: STATUS reads %h, expected %h under mask %h", what, data, expected, mask));
  endtask

  task automatic wait_commit_done(output int apb_cycles);
    logic [31:0] data;
    longint start;
    start = apb_cycle;
    forever begin
      reg_read(ADDR_COMMIT, data);
      if (!data[0])
        break;
      if (apb_cycle - start > 60) begin
        fail("commit still pending after 60 APB cycles");
        break;
      end
    end
    apb_cycles = int'(apb_cycle - commit_write_cycle);
  endtask

  task automatic stop_polling();
    apb_polling = 1'b0;
    while (apb_state != APB_IDLE)
      @(posedge apb_clk);
    @(negedge clk);
  endtask

  // Polls until COMMIT reads 0 with the core out of reset
  task automatic wait_polled_commit();
    realtime start;
    start = $realtime;
    forever begin
      @(negedge clk);
      if (core_phase == CORE_RUN && rst_n) begin
        if (commit_state == COMMIT_NONE && poll_zero_time > core_run_time)
          break;
        if ($realtime - (core_run_time > start ? core_run_time : start) > 60.0 * apb_period_ns) begin
          fail($sformatf("commit still pending 60 APB cycles after the core reset%s", commit_context));
          break;
        end
      end
    end
  endtask

  task automatic commit_set(input parameter_set_t parameters);
    int apb_cycles;
    wait_commit_done(apb_cycles);
    reg_write(ADDR_TAU, 32'(parameters.tau), 1'b0);
    reg_write(ADDR_BETA, 32'(parameters.beta), 1'b0);
    reg_write(ADDR_RHO, 32'(parameters.rho), 1'b0);
    reg_write(ADDR_COMMIT, 32'd1, 1'b0);
    wait_commit_done(apb_cycles);
  endtask

  task automatic stage_set(input parameter_set_t parameters);
    reg_write(ADDR_TAU, 32'(parameters.tau), 1'b0);
    reg_write(ADDR_BETA, 32'(parameters.beta), 1'b0);
    reg_write(ADDR_RHO, 32'(parameters.rho), 1'b0);
  endtask

  // Resets
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int cycles);
    logic [31:0] rdata;
    bit error;
    apb_reset_access(cycles, 1'b0, 0, 12'h000, rdata, error);
  endtask

  task automatic wait_core_running();
    int waited;
    waited = 0;
    while (core_phase != CORE_RUN || !rst_n) begin
      @(negedge clk);
      waited++;
      if (waited > 100000) begin
        fail("core never left reset");
        return;
      end
    end
  endtask

  task automatic wait_apb_running();
    while (!apb_rst_n || apb_high_edges <= APB_SETTLE)
      @(posedge apb_clk);
    @(negedge clk);
  endtask

  // Power-up: both resets from time zero, held for the given cycles of their clocks
  task automatic power_up(input int core_cycles, input int apb_cycles = APB_RESET_CYCLES + 1);
    fork
      begin
        repeat (core_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (apb_cycles) @(posedge apb_clk);
        apb_rst_n <= 1'b1;
      end
    join
    wait_core_running();
    wait_apb_running();
  endtask

  task automatic read_lanes();
    logic [31:0] id;
    reg_read(ADDR_ID, id);
    lanes = int'(id[7:0]);
    $display("FIGURE lanes %0d", lanes);
    check(id[31:8] == ID_FIXED && (lanes == 4 || lanes == 8), $sformatf("ID reads %h", id));
    lanes_known = lanes == 4 || lanes == 8;
    if (!lanes_known)
      lanes = 4;
    scale = 8 / lanes;
    id_value = id;
  endtask

  // Case files
  task automatic read_cases(input string name, input int count, output bit ok);
    string prefix;
    prefix = {"tests/cases/", name};
    for (int i = 0; i < 2048; i++)
      case_channel[i] = {4{32'hDEADBEEF}};
    for (int i = 0; i < 3; i++)
      case_parameters[i] = 32'hFFFFFFFF;
    for (int i = 0; i < 48; i++) begin
      case_symbols[i] = {4{32'hDEADBEEF}};
      case_user[i] = 8'hFF;
      case_signs[i] = {4{32'hDEADBEEF}};
    end
    $readmemh({prefix, "_channel.memh"}, case_channel);
    $readmemh({prefix, "_params.memh"}, case_parameters);
    $readmemh({prefix, "_symbols.memh"}, case_symbols, 0, count - 1);
    $readmemh({prefix, "_tuser.memh"}, case_user, 0, count - 1);
    $readmemh({prefix, "_signs.memh"}, case_signs, 0, count - 1);
    ok = 1'b1;
    foreach (case_channel[i])
      if (case_channel[i] == {4{32'hDEADBEEF}})
        ok = 1'b0;
    foreach (case_parameters[i])
      if (case_parameters[i] == 32'hFFFFFFFF)
        ok = 1'b0;
    for (int i = 0; i < count; i++)
      if (case_symbols[i] == {4{32'hDEADBEEF}} || case_user[i] > 8'h1F || case_signs[i] == {4{32'hDEADBEEF}})
        ok = 1'b0;
    if (!ok)
      fail($sformatf("case files %s_* are missing or short", prefix));
  endtask

  task automatic load_case_channel();
    for (int bank = 0; bank < 2; bank++)
      for (int set = 0; set < 16; set++)
        for (int antenna = 0; antenna < set_columns; antenna++)
          send_beat(bank, set, antenna, case_channel[bank*1024 + set*64 + antenna], 0);
    wait_beats_sent();
  endtask

  task automatic run_case(input string name, input int count, output int first);
    bit ok;
    parameter_set_t parameters;
    read_cases(name, count, ok);
    first = accepted_vectors;
    if (!ok)
      return;
    parameters.tau = int'(case_parameters[0]);
    parameters.beta = int'(case_parameters[1]);
    parameters.rho = int'(case_parameters[2]);
    commit_set(parameters);
    load_case_channel();
    for (int k = 0; k < count; k++)
      send_vector(case_user[k][4], case_user[k][3:0], case_symbols[k], 0, k + 1);
  endtask

  // Tests
  task automatic test_workload();
    int first;
    int busy_reads [2];
    logic [31:0] status;
    int cycles;
    int expected;
    longint latency;
    power_up(24);
    read_lanes();
    run_case("workload", 48, first);
    wait_outputs(first + 12);
    busy_reads = '{0, 0};
    for (int k = 0; k < 8; k++) begin
      reg_read(ADDR_STATUS, status);
      check(status[1:0] == 2'b01, $sformatf("STATUS reads %h with vectors waiting", status));
      busy_reads[0] += status[3];
      busy_reads[1] += status[4];
      wait_cycles(90 + $urandom_range(40));
    end
    check(busy_reads[0] >= 6 && busy_reads[1] >= 6,
          $sformatf("contexts A and B seen busy in %0d and %0d of 8 STATUS reads", busy_reads[0], busy_reads[1]));
    wait_outputs(first + 48);
    if (output_vectors < first + 48)
      return;
    latency = vector_out_cycle[first] - vector_accept_cycle[first];
    $display("FIGURE first_sign_cycles %0d", latency);
    check(latency <= (lanes == 8 ? 700 : 1300), $sformatf("first sign vector took %0d cycles", latency));
    cycles = int'(vector_out_cycle[first + 40] - vector_out_cycle[first + 8]);
    expected = 2048 / lanes;
    $display("FIGURE cycles_per_vector %0d", (cycles + 16) / 32);
    $display("FIGURE workload_start_ns %0.3f", vector_out_time[first + 4]);
    $display("FIGURE workload_end_ns %0.3f", vector_out_time[first + 44]);
    check(cycles == 32 * expected, $sformatf("32 vectors took %0d cycles, expected %0d", cycles, 32 * expected));
    // The contexts finish one phase apart, so only pairs of vectors are evenly spaced
    for (int k = first + 10; k <= first + 40; k++)
      check(vector_out_cycle[k] - vector_out_cycle[k-2] == 2 * expected,
            $sformatf("sign vector %0d came %0d cycles after the one two before", k,
                      vector_out_cycle[k] - vector_out_cycle[k-2]));
    wait_cycles(64);
    expect_status(32'h0000_0007, 32'h0000_007F, "after the workload");
  endtask

  task automatic test_idle();
    int idle_cycles;
    int phase;
    int offsets [5];
    int checks;
    power_up(20);
    read_lanes();
    commit_set(random_set());
    load_set(0, 0, 0);
    load_set(0, 1, 0);
    wait_beats_sent();
    for (int k = 0; k < 4; k++)
      send_random_vector(0, k % 2, 0);
    wait_vectors_done();
    wait_cycles(256);
    wait_apb_cycles(4);
    expect_status(32'h0000_0007, 32'h0000_007F, "idle");
    idle_cycles = int'(20000.0 / period_ns);
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    wait_cycles(idle_cycles);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    check(output_vectors == 4, "sign vectors came out of an idle design");
    send_random_vector(0, 1, 0);
    wait_vectors_done();
    wait_apb_cycles(4);
    expect_status(32'h0000_0007, 32'h0000_007F, "idle after the last vector");
    check(latency_checks == 1, "the vector after the idle window was not timed");

    // Sign latency over the slot phase
    // The offsets put the sixth cycle after acceptance at the start of A's and
    // of B's forward slot, one cycle after each, and one cycle before A's.
    phase = 16 * scale;
    offsets = '{0, 1, phase, phase + 1, 4 * phase - 1};
    foreach (offsets[k]) begin
      wait_cycles(QUIET_CYCLES + 1);
      // A vector queued at a falling edge is accepted two edges later.
      while ((cycle + 2 + START_DELAY - sym_rise_cycle + 1) % (4 * phase) != offsets[k])
        @(negedge clk);
      checks = latency_checks;
      send_random_vector(0, k % 2, 0);
      wait_vectors_done();
      wait_cycles(2);
      check(latency_checks == checks + 1 && timed_offset == offsets[k],
            $sformatf("vector at slot offset %0d not timed (offset %0d)", offsets[k], timed_offset));
    end
  endtask

  task automatic test_queue_sets();
    int first;
    int total;
    power_up(20);
    read_lanes();
    for (int bank = 0; bank < 2; bank++)
      for (int set = 0; set < 16; set++)
        load_set(bank, set, 0);
    wait_beats_sent();
    sgn_mode = READY_LOW;
    first = accepted_vectors;
    total = HELD_LIMIT + 8;
    for (int k = 0; k < total; k++)
      send_random_vector($urandom_range(1), $urandom_range(15), 0);

    // 256 reserved signs and 256 waiting vectors
    wait_accepted(first + HELD_LIMIT, 270 * 256 * scale);
    wait_cycles(1200 * scale);
    check(accepted_vectors == first + HELD_LIMIT,
          $sformatf("%0d vectors accepted with sgn_tready low, expected 512", accepted_vectors - first));
    check(sgn_tvalid, "no sign vector offered with the sign queue full");
    expect_status(32'h0000_0001, 32'h0000_007F, "both queues full");

    // One sign out frees one reservation, so one more vector is taken
    sgn_mode = READY_ONE;
    wait_outputs(first + 1);
    wait_cycles(160 * scale);
    check(accepted_vectors == first + HELD_LIMIT + 1,
          $sformatf("%0d vectors accepted after one sign left, expected 513", accepted_vectors - first));
    wait_cycles(700 * scale);
    check(accepted_vectors == first + HELD_LIMIT + 1, "more than one vector taken for one sign");

    // Drain
    sgn_mode = READY_HIGH;
    wait_vectors_done();
    check(output_vectors == first + total, "not every vector came out");

    // STATUS[2] with one and with two sign vectors held past the queue's
    // memory, in the output register alone and with its spare entry: the
    // queue is not empty while a vector waits at the port.
    wait_apb_cycles(4);
    expect_status(32'h0000_0007, 32'h0000_0007, "sign queue drained");
    sgn_mode = READY_LOW;
    first = output_vectors;
    for (int held = 1; held <= 2; held++) begin
      send_random_vector(0, held - 1, 0);
      wait_accepted(first + held, 400 * scale);
      wait_cycles(1400 * scale);
      check(sgn_tvalid, $sformatf("no sign vector offered with %0d held", held));
      wait_apb_cycles(4);
      expect_status(32'h0000_0003, 32'h0000_0007, $sformatf("%0d sign vector(s) held at the port", held));
    end
    sgn_mode = READY_HIGH;
    wait_vectors_done();
    check(output_vectors == first + 2, "the held sign vectors did not come out");
    wait_apb_cycles(4);
    expect_status(32'h0000_0007, 32'h0000_0007, "sign queue drained after the held vectors");
  endtask

  task automatic test_bank_swap();
    int first;
    int base;
    int last_bank1;
    logic [31:0] status;
    power_up(20);
    read_lanes();
    for (int set = 0; set < 4; set++)
      load_set(0, set, 0);
    wait_beats_sent();

    // Bank 1 loads while bank 0 runs, and neither stream stalls
    for (int k = 0; k < 12; k++)
      send_random_vector(0, $urandom_range(3), k == 0 ? 0 : 180);
    wait_accepted(accepted_vectors + 3, 2000);
    wait_cycles(7);
    expect_chl_ready = 1'b1;
    expect_sym_ready = 1'b1;
    for (int set = 0; set < 8; set++)
      load_set(1, set, 0);
    wait_beats_sent();
    expect_chl_ready = 1'b0;
    wait_vectors_done();
    expect_sym_ready = 1'b0;

    // Switch to bank 1, then send beats to bank 1 while it is in use
    first = accepted_vectors;
    for (int k = 0; k < 6; k++)
      send_random_vector(1, $urandom_range(7), 0);
    wait_accepted(first + 6, 100);
    last_bank1 = accepted_vectors - 1;
    base = accepted_beats;
    for (int antenna = 0; antenna < 8; antenna++)
      send_beat(1, 12, antenna, random_column(0), 0);
    wait_cycles(300);
    check(accepted_beats == base + 2, $sformatf("%0d beats taken for a bank in use, expected 2", accepted_beats - base));
    wait_apb_cycles(4);
    expect_status(32'h0000_0041, 32'h0000_0061, "bank 1 load waiting");
    wait_beats_sent();
    wait_cycles(64);
    check(output_vectors > last_bank1, "beats for bank 1 written before its last vector left");
    if (output_vectors > last_bank1 && accepted_beats >= base + 3) begin
      check(beat_accept_cycle[base + 2] >= vector_out_cycle[last_bank1] - SIGN_PATH,
            $sformatf("third beat taken at cycle %0d, the last bank 1 vector left at %0d",
                      beat_accept_cycle[base + 2], vector_out_cycle[last_bank1]));
      check(beat_accept_cycle[base + 2] <= vector_out_cycle[last_bank1] + 64,
            "third beat still waited 64 cycles after the last bank 1 vector left");
    end
    wait_apb_cycles(4);
    expect_status(32'h0000_0001, 32'h0000_0061, "bank 1 load written");

    // Beat behind a running vector and a vector behind that beat
    send_random_vector(1, 3, 0);
    wait_accepted(accepted_vectors + 1, 100);
    wait_cycles(40);
    send_beat(1, 3, 5, random_column(1), 0);
    wait_beats_sent();
    send_random_vector(1, 3, 0);
    send_beat(1, 3, 9, random_column(1), 0);
    send_random_vector(1, 3, 1);
    send_random_vector(0, 2, 0);
    wait_vectors_done();
    wait_beats_sent();

    // Both banks again after the swap
    for (int k = 0; k < 4; k++)
      send_random_vector(k % 2, k, 0);
    wait_vectors_done();
  endtask

  task automatic test_load_race();
    int bank;
    int set;
    int start;
    int races;
    power_up(20);
    read_lanes();
    for (int k = 0; k < 13; k++)
      load_set(k % 2, k, 0);
    wait_beats_sent();
    wait_cycles(100);
    races = 0;
    start = 0;
    for (int k = 0; k < 13; k++) begin
      bank = k % 2;
      set = k;
      for (int antenna = 56; antenna < 64; antenna++)
        send_beat(bank, set, antenna, random_column(1), 0);
      send_random_vector(bank, set, 0);
      link_last_items();
      wait_accepted(accepted_vectors + 1, 200);
      if (beat_accept_cycle[accepted_beats - 1] == vector_accept_cycle[accepted_vectors - 1])
        races++;
      else
        fail($sformatf("race %0d: last beat taken at cycle %0d and vector at %0d", k,
                       beat_accept_cycle[accepted_beats - 1], vector_accept_cycle[accepted_vectors - 1]));
      wait_cycles(640 * scale + 5 * scale - 9);
    end
    wait_vectors_done();
    $display("%0d races of a last beat and a vector in one cycle", races);
  endtask

  task automatic test_mid_load();
    int first;
    int base;
    int taken;
    column_t data;
    power_up(20);
    read_lanes();
    load_set(0, 3, 0);
    load_set(1, 7, 0);
    load_set(1, 8, 0);
    wait_beats_sent();
    wait_cycles(100);

    // Vector in the same cycle as beat 20 of a reload
    base = accepted_beats;
    for (int antenna = 0; antenna < set_columns; antenna++) begin
      send_beat(0, 3, antenna, random_column(0), 0);
      if (antenna == 20) begin
        send_random_vector(0, 3, 0);
        link_last_items();
      end
    end
    wait_accepted(accepted_vectors + 1, 200);
    first = accepted_vectors - 1;
    check(vector_accept_cycle[first] == beat_accept_cycle[base + 20], "vector not taken with beat 20");
    wait_outputs(first + 1);
    taken = beats_before(base, vector_out_cycle[first] - SIGN_PATH);
    check(taken <= 23, $sformatf("%0d beats taken before the vector left, expected 23 at most", taken));
    check(taken >= 21, "beats ahead of the vector were not taken");
    $display("beats behind the vector taken %0d cycles before and %0d cycles after its sign vector",
             vector_out_cycle[first] - beat_accept_cycle[base + 23], beat_accept_cycle[base + 23] - vector_out_cycle[first]);
    wait_beats_sent();

    // Vector between beats 40 and 41
    base = accepted_beats;
    for (int antenna = 0; antenna < 41; antenna++)
      send_beat(1, 7, antenna, random_column(0), 0);
    wait_beats_sent();
    send_random_vector(1, 7, 0);
    for (int antenna = 41; antenna < set_columns; antenna++)
      send_beat(1, 7, antenna, random_column(0), antenna == 41 ? 2 : 0);
    wait_accepted(accepted_vectors + 1, 200);
    first = accepted_vectors - 1;
    wait_outputs(first + 1);
    taken = beats_before(base, vector_out_cycle[first] - SIGN_PATH);
    check(taken <= 43, $sformatf("%0d beats of 64 taken before the vector left, expected 43 at most", taken));
    wait_beats_sent();

    // Vectors that wait behind beats of the other set in the same bank
    data = random_column(1);
    send_random_vector(1, 8, 0);
    wait_cycles(30);
    send_beat(1, 8, 0, data, 0);
    send_beat(1, 7, 63, random_column(1), 0);
    send_random_vector(1, 7, 0);
    send_random_vector(1, 8, 0);
    send_random_vector(0, 3, 0);
    wait_vectors_done();
    wait_beats_sent();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    int apb_cycles;
    int first;
    int old_index;
    int new_index;
    parameter_set_t old_set;
    parameter_set_t new_set;
    bit distinct;
    logic [11:0] unmapped [8];
    bit error;
    logic [1:0] busy_seen;

    // Reset values with the core still in reset
    unmapped = '{12'h018, 12'h01C, 12'h020, 12'h100, 12'h7FC, 12'h800, 12'hFFC, 12'hFFF};
    repeat (APB_RESET_CYCLES + 1) @(posedge apb_clk);
    apb_rst_n <= 1'b1;
    wait_apb_running();
    read_lanes();
    reg_expect(ADDR_ID, id_value, "ID in core reset");
    expect_staged("reset values");
    reg_expect(ADDR_COMMIT, 32'h0000_0000, "COMMIT reset value");
    reg_expect(ADDR_STATUS, 32'h0000_0006, "STATUS in core reset");

    // A commit in core reset stays pending, and writes meanwhile are errors
    new_set = '{tau: 77, beta: 70, rho: 300};
    stage_set(new_set);
    reg_write(ADDR_COMMIT, 32'd1, 1'b0);
    wait_apb_cycles(20);
    reg_expect(ADDR_COMMIT, 32'h0000_0001, "COMMIT in core reset");
    reg_write(ADDR_TAU, 32'h0000_0011, 1'b1);
    reg_write(ADDR_BETA, 32'h0000_0011, 1'b1);
    reg_write(ADDR_RHO, 32'h0000_0011, 1'b1);
    reg_write(ADDR_COMMIT, 32'h0000_0001, 1'b1);
    reg_write(ADDR_COMMIT, 32'h0000_0000, 1'b1);
    expect_staged("staging after refused writes");
    check(core_phase == CORE_RESET && core_low_edges > RESET_ONSET, "the core was not held in reset");
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_running();
    wait_commit_done(apb_cycles);
    $display("FIGURE commit_after_reset_apb_cycles %0d", apb_cycles);
    check(definite_index == commit_index, "commit after core reset did not complete");
    wait_apb_cycles(4);
    reg_expect(ADDR_STATUS, 32'h0000_0007, "STATUS idle");

    // Field widths and ignored address bits
    reg_write(ADDR_TAU, 32'hFFFF_FFFF, 1'b0);
    reg_write(ADDR_BETA, 32'hFFFF_FFFF, 1'b0);
    reg_write(ADDR_RHO, 32'hFFFF_FFFF, 1'b0);
    expect_staged("all ones");
    reg_write(ADDR_TAU | 12'h003, 32'h0000_1234, 1'b0);
    reg_expect(ADDR_TAU | 12'h001, 32'h0000_0034, "TAU at an unaligned address");
    reg_write(ADDR_COMMIT, 32'hFFFF_FFFE, 1'b0);
    reg_expect(ADDR_COMMIT, 32'h0000_0000, "COMMIT after a write of 0");

    // Errors
    reg_write(ADDR_ID, 32'hFFFF_FFFF, 1'b1);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    reg_expect(ADDR_ID, id_value, "ID after a write");
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data);
      reg_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    for (int k = 0; k < 6; k++) begin
      logic [11:0] address;
      address = 12'h018 + 12'($urandom_range(12'hFE7));
      reg_read(address, data);
      reg_write(address, $urandom, 1'b1);
    end
    expect_staged("after unmapped writes");
    reg_expect(ADDR_COMMIT, 32'h0000_0000, "COMMIT after unmapped writes");

    // Commit timing and writes while it is pending
    stage_set('{tau: 40, beta: 60, rho: 200});
    reg_write(ADDR_COMMIT, 32'd1, 1'b0);
    apb_transfer(ADDR_TAU, 1'b1, 32'h0000_0055, data, error);
    if (!error) begin
      reg_expect(ADDR_COMMIT, 32'h0000_0000, "COMMIT after a write that the pending commit did not refuse");
      note_write(ADDR_TAU, 32'h0000_0055);
    end
    wait_commit_done(apb_cycles);
    $display("FIGURE commit_apb_cycles %0d", apb_cycles);
    check(apb_cycles <= 10 + 3, $sformatf("commit took %0d APB cycles, more than 10 and one poll", apb_cycles));
    expect_staged("after a commit");
    reg_write(ADDR_TAU, 32'h0000_0041, 1'b0);
    reg_expect(ADDR_TAU, 32'h0000_0041, "TAU after the commit completed");

    // Parameter change during traffic
    load_set(0, 0, 0);
    load_set(0, 1, 0);
    load_set(1, 4, 0);
    wait_beats_sent();
    old_set = '{tau: 24, beta: 72, rho: 256};
    commit_set(old_set);
    old_index = definite_index;
    new_set = '{tau: 96, beta: 48, rho: 700};
    first = accepted_vectors;
    for (int k = 0; k < 16; k++)
      send_random_vector(k % 3 == 2, k % 3 == 2 ? 4 : k % 2, 0);
    wait_outputs(first + 4);
    wait_apb_cycles($urandom_range(30));
    stage_set(new_set);
    reg_write(ADDR_COMMIT, 32'd1, 1'b0);
    new_index = commit_index;
    wait_commit_done(apb_cycles);
    for (int k = 0; k < 4; k++)
      send_random_vector(0, k % 2, 0);
    // A context is free for one phase between two vectors, so busy bits are
    // gathered over several reads.
    wait_apb_cycles(3);
    busy_seen = 2'b00;
    for (int k = 0; k < 4; k++) begin
      reg_read(ADDR_STATUS, data);
      check(data[1:0] == 2'b01, $sformatf("STATUS reads %h in traffic", data));
      busy_seen |= data[4:3];
      wait_cycles(70);
    end
    check(busy_seen == 2'b11, "a context never seen busy in traffic");
    wait_vectors_done();
    distinct = 1'b1;
    for (int k = first; k < accepted_vectors; k++)
      if (expected_signs(k, old_set) == expected_signs(k, new_set))
        distinct = 1'b0;
    check(distinct, "the two parameter sets give equal signs for some vector, so this test is weak");
    check(vector_set_index[first] == old_index, "first vector of the traffic did not use the old set");
    check(vector_set_index[accepted_vectors - 1] == new_index, "last vector did not use the new set");
    for (int k = first; k < accepted_vectors; k++)
      $write("%s", vector_set_index[k] == old_index ? "o" : vector_set_index[k] == new_index ? "n" : "?");
    $display(" : parameter set of each vector");

    // STATUS lag and busy bits once idle
    wait_apb_cycles(4);
    expect_status(32'h0000_0007, 32'h0000_007F, "idle after traffic");

    commit_between_starts();
  endtask

  // Widest gap between marked commit times on a circle of the given period,
  // and the time in its middle
  function automatic int widest_commit_gap(input int period, output int middle);
    int first_mark;
    int previous;
    int widest;
    first_mark = -1;
    previous = -1;
    widest = 0;
    middle = 0;
    for (int time_index = 0; time_index < period; time_index++) begin
      if (commit_marks[time_index]) begin
        if (previous < 0) begin
          first_mark = time_index;
        end else if (time_index - previous > widest) begin
          widest = time_index - previous;
          middle = previous + widest / 2;
        end
        previous = time_index;
      end
    end
    if (previous < 0)
      return period;
    if (first_mark + period - previous > widest) begin
      widest = first_mark + period - previous;
      middle = (previous + widest / 2) % period;
    end
    return widest;
  endfunction

  // Two vectors one phase apart that ran on different sets, each set giving
  // both vectors other signs than the other one
  function automatic bit split_pair(input int number);
    parameter_set_t set_first;
    parameter_set_t set_second;
    if (vector_set_index[number] < 0 || vector_set_index[number + 1] < 0)
      return 1'b0;
    set_first = parameter_sets[vector_set_index[number]];
    set_second = parameter_sets[vector_set_index[number + 1]];
    return set_first != set_second
        && expected_signs(number, set_first) != expected_signs(number, set_second)
        && expected_signs(number + 1, set_first) != expected_signs(number + 1, set_second);
  endfunction

  task automatic check_pairs(inout int pair, input int phase, inout int splits);
    while (pair + 1 < output_vectors) begin
      check(vector_out_cycle[pair + 1] - vector_out_cycle[pair] == phase,
            $sformatf("vectors %0d and %0d of continuous traffic left %0d cycles apart, expected one phase",
                      pair, pair + 1, vector_out_cycle[pair + 1] - vector_out_cycle[pair]));
      if (split_pair(pair))
        splits++;
      pair += 2;
    end
  endtask

  // Commits swept over the starts of two vectors one phase apart, context A's
  // first and B's in the next slot. A vector keeps the set that was active at
  // its start for all its iterations, so once commits have fallen within every
  // phase of the vectors' period, some pair must have run on two sets.
  task automatic commit_between_starts();
    parameter_set_t sets [2];
    int phase;
    int round;
    int period;
    int tolerance;
    int first;
    int spacing;
    int commits;
    int splits;
    int pair;
    int widest;
    int target;
    int predicted;
    int distance;
    int apb_cycles;
    longint origin;
    realtime completion;

    phase = 16 * scale;
    round = 4 * phase;
    period = 32 * phase;
    sets[0] = '{tau: 24, beta: 72, rho: 256};
    sets[1] = '{tau: 96, beta: 48, rho: 700};
    commit_set(sets[0]);
    stage_set(sets[1]);
    wait_vectors_done();
    wait_cycles(100);

    // Slots run freely, so vectors sent at the same point of the slot sequence
    // start in the same contexts. If two vectors sent to an idle design start
    // in B and then A three phases later, a send one phase later puts them in
    // A and then B.
    origin = cycle;
    first = accepted_vectors;
    send_random_vector(0, 0, 0);
    send_random_vector(0, 1, 3);
    wait_vectors_done();
    spacing = int'(vector_out_cycle[first + 1] - vector_out_cycle[first]);
    if (spacing == 3 * phase)
      origin += phase;
    else if (spacing != phase)
      fail($sformatf("two vectors sent to an idle design left %0d cycles apart, expected one or three phases", spacing));

    // Continuous traffic from the same point of the slot sequence
    wait_cycles(100);
    while ((cycle - origin) % round != 0)
      wait_cycles(1);
    first = accepted_vectors;
    send_random_vector(0, 0, 0);
    send_random_vector(0, 1, 3);
    for (int time_index = 0; time_index < period; time_index++)
      commit_marks[time_index] = 1'b0;

    // Each commit is aimed at the middle of the widest gap between the earlier
    // ones. A write requested just after an APB edge completes three APB edges
    // later, so its completion cycle is known beforehand, and some APB edge
    // within each period completes it within half an APB cycle of the aim.
    commits = 0;
    splits = 0;
    pair = first;
    widest = period;
    target = 0;
    tolerance = int'($ceil(apb_period_ns / period_ns / 2.0));
    while (splits == 0 && widest > phase - 3 && commits < 160) begin
      while (accepted_vectors + sym_items.size() - output_vectors < 8)
        send_random_vector(0, $urandom_range(1), 3);
      do begin
        @(posedge apb_clk);
        completion = $realtime + 3.0 * apb_period_ns;
        @(negedge clk);
        predicted = int'((longint'($ceil(completion / period_ns)) - origin) % period);
        distance = predicted > target ? predicted - target : target - predicted;
        if (distance > period / 2)
          distance = period - distance;
      end while (commits > 0 && distance > tolerance);
      reg_write(ADDR_COMMIT, 32'd1, 1'b0);
      commit_marks[int'((cycle - origin) % period)] = 1'b1;
      commits++;
      wait_commit_done(apb_cycles);
      stage_set(sets[(commits + 1) % 2]);
      widest = widest_commit_gap(period, target);
      check_pairs(pair, phase, splits);
    end
    wait_vectors_done();
    check_pairs(pair, phase, splits);
    $display("%0d commits over vectors one phase apart, widest gap %0d cycles, %0d pairs on two sets",
             commits, widest, splits);
    check(splits > 0, $sformatf("no two vectors one phase apart ran on different sets, with commits within every %0d cycles",
                                widest));
  endtask

  task automatic test_extremes();
    int first;
    parameter_set_t sets [4];
    power_up(20);
    read_lanes();
    run_case("extremes", 16, first);
    wait_vectors_done();

    // Full-scale columns and symbols at the corners of the parameter ranges
    sets[0] = '{tau: 255, beta: 255, rho: 4095};
    sets[1] = '{tau: 1, beta: 1, rho: 0};
    sets[2] = '{tau: 255, beta: 64, rho: 4095};
    sets[3] = '{tau: 128, beta: 200, rho: 2048};
    for (int antenna = 0; antenna < set_columns; antenna++) begin
      send_beat(0, 15, antenna, {16{antenna % 2 == 0 ? 8'h80 : 8'h7F}}, 0);
      send_beat(1, 15, antenna, random_column(2), 0);
      send_beat(1, 14, antenna, {8{8'h80, channel_component(2)}}, 0);
    end
    wait_beats_sent();
    for (int k = 0; k < 4; k++) begin
      commit_set(sets[k]);
      send_vector(0, 15, random_symbols(1), 0, 0);
      send_vector(1, 15, random_symbols(1), 0, 0);
      send_vector(1, 14, random_symbols(k % 2), 0, 0);
      send_vector(1, 15, random_symbols(0), 0, 0);
      wait_vectors_done();
    end
  endtask

  task automatic test_reset_core();
    int first;
    logic [31:0] data;
    power_up(CORE_RESET_CYCLES);
    read_lanes();
    for (int set = 0; set < 4; set++)
      load_set(0, set, 0);
    load_set(1, 0, 0);
    load_set(1, 1, 0);
    wait_beats_sent();
    commit_set('{tau: 60, beta: 70, rho: 400});

    // Minimum core reset in mid-traffic with a load waiting for bank 1
    first = accepted_vectors;
    for (int k = 0; k < 24; k++)
      send_random_vector(k % 4 == 3, k % 2, 0);
    wait_outputs(first + 3);
    load_set(1, 5, 0);
    wait_cycles(40 + $urandom_range(60));
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        wait_cycles(2);
        reg_expect(ADDR_ID, id_value, "ID during core reset");
      end
      begin
        wait_cycles(RESET_ONSET + 2);
        send_random_vector(0, 2, 0);
        send_beat(1, 5, 0, random_column(0), 0);
      end
    join
    wait_core_running();
    check(sym_rise_edge >= READY_FIRST && sym_rise_edge <= READY_LAST, "sym_tready rise");
    check(chl_rise_edge >= READY_FIRST && chl_rise_edge <= READY_LAST, "chl_tready rise");
    check(sym_first_take_edge == sym_rise_edge,
          $sformatf("held vector taken in cycle %0d, sym_tready rose in %0d", sym_first_take_edge, sym_rise_edge));
    check(chl_first_take_edge == chl_rise_edge,
          $sformatf("held beat taken in cycle %0d, chl_tready rose in %0d", chl_first_take_edge, chl_rise_edge));
    $display("readies rose in cycle %0d (symbols) and %0d (channel) after rst_n rose", sym_rise_edge - 1,
             chl_rise_edge - 1);
    load_set(1, 5, 0);
    wait_vectors_done();
    wait_beats_sent();
    wait_apb_cycles(4);
    expect_staged("staging kept through a core reset");
    send_random_vector(1, 5, 0);
    send_random_vector(0, 2, 0);
    wait_vectors_done();
    check(vector_set_index[accepted_vectors - 1] == definite_index, "vector after core reset did not use the reset set");

    // Minimum core reset with the slices idle
    wait_cycles(1000);
    core_reset(CORE_RESET_CYCLES);
    wait_core_running();
    first = accepted_vectors;
    send_random_vector(0, 1, 0);
    send_random_vector(1, 5, 0);
    wait_vectors_done();
    check(output_vectors == first + 2, "vectors lost after an idle core reset");

    // Long core reset, seen in STATUS
    fork
      core_reset(300);
      begin
        wait_cycles(60);
        reg_read(ADDR_STATUS, data);
        check(data == 32'h0000_0006, $sformatf("STATUS reads %h in core reset", data));
      end
    join
    wait_core_running();
    commit_set('{tau: 50, beta: 66, rho: 333});
    send_random_vector(0, 3, 0);
    wait_vectors_done();
  endtask

  task automatic test_reset_apb();
    int first;
    int apb_cycles;
    logic [31:0] rdata;
    bit error;
    power_up(20, APB_RESET_CYCLES);
    read_lanes();
    for (int set = 0; set < 2; set++)
      load_set(0, set, 0);
    wait_beats_sent();
    commit_set('{tau: 90, beta: 60, rho: 500});
    first = accepted_vectors;

    // Minimum APB reset in mid-traffic, and an access in the first cycle after it
    for (int k = 0; k < 10; k++)
      send_random_vector(0, k % 2, 60);
    load_set(1, 2, 0);
    wait_outputs(first + 2);
    expect_sym_ready = 1'b1;
    expect_chl_ready = 1'b1;
    apb_reset_access(APB_RESET_CYCLES, 1'b1, 0, ADDR_TAU, rdata, error);
    check(!error && rdata == 32'(RESET_SET.tau), $sformatf("first read after APB reset gives %h, error %0d", rdata, error));
    wait_apb_running();
    expect_staged("after APB reset");
    reg_expect(ADDR_COMMIT, 32'h0000_0000, "COMMIT after APB reset");
    wait_beats_sent();
    expect_chl_ready = 1'b0;
    wait_vectors_done();
    expect_sym_ready = 1'b0;

    // Minimum APB reset in mid-commit
    for (int offset = 0; offset < 4; offset++) begin
      stage_set(random_set());
      first = accepted_vectors;
      for (int k = 0; k < 3; k++)
        send_random_vector(0, k % 2, 100);
      reg_write(ADDR_COMMIT, 32'd1, 1'b0);
      wait_apb_cycles(offset * 2);
      apb_reset(APB_RESET_CYCLES);
      wait_apb_running();
      reg_expect(ADDR_COMMIT, 32'h0000_0000, "COMMIT after APB reset in mid-commit");
      expect_staged("staging after APB reset in mid-commit");
      wait_vectors_done();
      send_random_vector(0, 0, 0);
      wait_vectors_done();
    end

    // STATUS read set up in each of the first cycles after an APB reset of
    // the minimum length or one cycle more, with the core idle. STATUS has no
    // reset value, so every read gives the idle core's value.
    wait_cycles(100);
    wait_apb_cycles(4);
    expect_status(32'h0000_0007, 32'h0000_007F, "idle before the APB resets");
    for (int length = APB_RESET_CYCLES; length <= APB_RESET_CYCLES + 1; length++) begin
      for (int delay = 0; delay < 8; delay++) begin
        apb_reset_access(length, 1'b1, delay, ADDR_STATUS, rdata, error);
        check(!error && rdata == 32'h0000_0007,
              $sformatf("STATUS read set up in cycle %0d after an APB reset of %0d cycles gives %h, error %0d",
                        delay, length, rdata, error));
        wait_apb_running();
      end
    end

    commit_set(random_set());
    send_random_vector(0, 1, 0);
    wait_vectors_done();
  endtask

  // COMMIT written, then a core reset of the given length from the given
  // cycle after the write, with COMMIT read back to back until it reads 0
  // after the reset. One vector waits through the reset and is taken as the
  // readies rise, and one follows the commit.
  task automatic commit_with_reset(input parameter_set_t parameters, input int offset, input int length,
                                   output commit_outcome_t outcome, output int start);
    int first;
    longint write_cycle;
    stage_set(parameters);
    reg_write(ADDR_COMMIT, 32'd1, 1'b0);
    write_cycle = apb_end_cycle;
    first = accepted_vectors;
    apb_polling = 1'b1;
    wait_cycles(offset);
    fork
      core_reset(length);
      begin
        wait (!rst_n);
        start = int'(cycle - write_cycle);
        commit_context = $sformatf(" (core reset of %0d cycles from cycle %0d after the COMMIT write)", length, start);
      end
      begin
        wait_cycles(RESET_ONSET + 2);
        send_random_vector(0, 0, 0);
      end
    join
    wait_polled_commit();
    stop_polling();
    send_random_vector(0, 1, 0);
    wait_vectors_done();
    outcome = demanded_outcome;
    for (int number = first; number < accepted_vectors; number++)
      check(expected_signs(number, parameters) != expected_signs(number, RESET_SET),
            $sformatf("vector %0d gives equal signs on the staged and the reset set, so this test is weak", number));
    commit_context = "";
  endtask

  // One reset of the given kind at an offset into a commit transfer
  task automatic reset_in_commit(input int kind, input int offset);
    int apb_cycles;
    int number;
    int start;
    commit_outcome_t outcome;
    if (kind == 0) begin
      commit_with_reset(random_set(), offset, CORE_RESET_CYCLES, outcome, start);
      demand_counts[outcome]++;
    end else begin
      stage_set(random_set());
      reg_write(ADDR_COMMIT, 32'd1, 1'b0);
      wait_apb_cycles(offset);
      if (kind == 1) begin
        apb_reset(APB_RESET_CYCLES);
      end else begin
        fork
          core_reset(CORE_RESET_CYCLES);
          apb_reset(APB_RESET_CYCLES);
        join
      end
      wait_core_running();
      wait_apb_running();
      wait_commit_done(apb_cycles);
      expect_staged("staging after APB reset");
      send_random_vector(0, 0, 0);
      wait_vectors_done();
    end
    number = accepted_vectors - 1;
    if (vector_set_index[number] >= 0) begin
      if (parameter_sets[vector_set_index[number]] == RESET_SET)
        outcome_counts[0]++;
      else if (vector_set_index[number] == latest_index)
        outcome_counts[2]++;
      else
        outcome_counts[1]++;
    end
  endtask

  task automatic test_reset_both();
    int steps;
    string names [3];
    power_up(CORE_RESET_CYCLES, APB_RESET_CYCLES);
    read_lanes();
    for (int set = 0; set < 3; set++)
      load_set(0, set, 0);
    load_set(1, 0, 0);
    wait_beats_sent();
    commit_set(random_set());

    // Random traffic, then both resets at their minimum lengths
    sgn_mode = READY_RANDOM;
    sgn_ready_percent = 70;
    for (int k = 0; k < 12; k++)
      send_random_vector($urandom_range(1), 0, $urandom_range(200));
    load_set(1, 1, 0);
    load_set(0, 3, 0);
    wait_cycles(500 + $urandom_range(2500));
    stage_set(random_set());
    fork
      core_reset(CORE_RESET_CYCLES);
      apb_reset(APB_RESET_CYCLES);
    join
    sgn_mode = READY_HIGH;
    wait_core_running();
    wait_apb_running();
    expect_staged("staging after both resets");
    reg_expect(ADDR_COMMIT, 32'h0000_0000, "COMMIT after both resets");
    wait_beats_sent();
    wait_vectors_done();
    load_set(1, 1, 0);
    load_set(0, 3, 0);
    wait_beats_sent();
    send_random_vector(1, 1, 0);
    send_random_vector(0, 3, 0);
    send_random_vector(0, 0, 0);
    wait_vectors_done();
    check(vector_set_index[accepted_vectors - 1] == definite_index, "vector after both resets did not use the reset set");

    // Each reset at each offset of a commit transfer. After a core reset alone
    // the COMMIT reads around it decide the set.
    names = '{"core", "APB", "both"};
    for (int kind = 0; kind < 3; kind++) begin
      outcome_counts = '{0, 0, 0};
      demand_counts = '{0, 0, 0};
      steps = kind == 0 ? int'(12.0 * apb_period_ns / period_ns) : 14;
      for (int point = 0; point < steps; point++)
        reset_in_commit(kind, point);
      $display("%s reset in a commit: %0d vectors on the reset set, %0d on the old set, %0d on the new set",
               names[kind], outcome_counts[0], outcome_counts[1], outcome_counts[2]);
      if (kind == 0) begin
        $display("core reset in a commit: staged set demanded %0d times, reset set %0d times, either %0d times",
                 demand_counts[OUTCOME_STAGED], demand_counts[OUTCOME_RESET], demand_counts[OUTCOME_OPEN]);
        check(outcome_counts[0] > 0 && outcome_counts[2] > 0, "core resets in a commit never gave both outcomes");
        check(demand_counts[OUTCOME_STAGED] > 0 && demand_counts[OUTCOME_RESET] > 0,
              "core resets in a commit never demanded both sets");
      end
    end
  endtask

  task automatic test_commit_reset();
    parameter_set_t sets [2];
    commit_outcome_t outcome;
    int reference;
    int last_offset;
    int start;
    int first_start;
    int counts [3];
    string marks;
    realtime write_time;
    power_up(20);
    read_lanes();
    load_set(0, 0, 0);
    load_set(0, 1, 0);
    wait_beats_sent();
    wait_cycles(100);
    sets[0] = '{tau: 161, beta: 133, rho: 1726};
    sets[1] = '{tau: 40, beta: 60, rho: 200};

    // Reset-free reference, in cycles from the COMMIT write to the first read of 0
    stage_set(sets[1]);
    reg_write(ADDR_COMMIT, 32'd1, 1'b0);
    write_time = apb_end_time;
    apb_polling = 1'b1;
    wait_polled_commit();
    stop_polling();
    reference = int'($ceil((commit_zero_time - write_time) / period_ns));
    $display("FIGURE commit_reference_cycles %0d", reference);

    // Minimum core reset from each cycle of the transfer and some way beyond it
    counts = '{0, 0, 0};
    marks = "";
    last_offset = reference + int'(3.0 * apb_period_ns / period_ns);
    for (int offset = 0; offset <= last_offset; offset++) begin
      commit_with_reset(sets[offset % 2], offset, CORE_RESET_CYCLES, outcome, start);
      if (offset == 0)
        first_start = start;
      counts[outcome]++;
      marks = {marks, outcome == OUTCOME_STAGED ? "s" : outcome == OUTCOME_RESET ? "r" : "-"};
    end
    $display("core resets from cycle %0d to %0d after the COMMIT write, set demanded (s staged, r reset, - either):",
             first_start, start);
    $display("  %s", marks);
    check(counts[OUTCOME_STAGED] > 0 && counts[OUTCOME_RESET] > 0,
          "core resets over a commit never demanded both the staged and the reset set");

    // Long core resets, 13.5 ns into the transfer and then from every third
    // cycle of it, so that the reads fall at many points of the reset
    commit_with_reset(sets[0], int'(13.5 / period_ns) - 1, LONG_RESET_CYCLES, outcome, start);
    $display("core reset of %0d cycles from cycle %0d after the COMMIT write: %s set demanded", LONG_RESET_CYCLES,
             start, outcome == OUTCOME_STAGED ? "staged" : outcome == OUTCOME_RESET ? "reset" : "either");
    marks = "";
    for (int offset = 0; offset <= reference; offset += 3) begin
      commit_with_reset(sets[offset % 2], offset, LONG_RESET_CYCLES, outcome, start);
      if (offset == 0)
        first_start = start;
      marks = {marks, outcome == OUTCOME_STAGED ? "s" : outcome == OUTCOME_RESET ? "r" : "-"};
    end
    $display("core resets of %0d cycles from every third cycle from %0d to %0d after the COMMIT write:",
             LONG_RESET_CYCLES, first_start, start);
    $display("  %s", marks);
  endtask

  task automatic test_stalls();
    int bank;
    int set;
    power_up(20);
    read_lanes();
    for (int bank_index = 0; bank_index < 2; bank_index++)
      for (int set_index = 0; set_index < 16; set_index++)
        load_set(bank_index, set_index, $urandom_range(1));
    wait_beats_sent();
    sgn_mode = READY_RANDOM;
    sgn_ready_percent = 60;
    for (int k = 0; k < 64; k++) begin
      bank = $urandom_range(1);
      set = $urandom_range(15);
      send_random_vector(bank, set, $urandom_range(3) == 0 ? $urandom_range(600) : $urandom_range(8));
      if ($urandom_range(5) == 0) begin
        bank = $urandom_range(1);
        set = $urandom_range(15);
        for (int antenna = 0; antenna < set_columns; antenna++)
          send_beat(bank, set, antenna, random_column(0), $urandom_range(7) == 0 ? $urandom_range(40) : 0);
      end else if ($urandom_range(3) == 0) begin
        send_beat($urandom_range(1), $urandom_range(15), $urandom_range(63), random_column(1), $urandom_range(100));
      end
      if (k % 16 == 15) begin
        sgn_ready_percent = 20 + $urandom_range(80);
        wait_accepted(accepted_vectors + 8, 40000);
      end
    end
    wait_cycles(3000);
    commit_set(random_set());
    wait_cycles(4000);
    commit_set(random_set());
    wait_beats_sent();
    wait_vectors_done();
  endtask

  initial begin
    // Every input and bench variable has a value before the first edge
    clk = 1'b0;
    apb_clk = 1'b0;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    sym_tvalid = 1'b0;
    sym_tdata = '0;
    sym_tuser = '0;
    sym_tag = '0;
    chl_tvalid = 1'b0;
    chl_tdata = '0;
    chl_tuser = '0;
    sgn_tready = 1'b0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    case_mismatches = 0;
    lanes = 4;
    lanes_known = 1'b0;
    scale = 2;
    id_value = '0;
    core_phase = CORE_RUN;
    core_judged = 1'b0;
    core_low_edges = 0;
    core_high_edges = 0;
    sym_rise_edge = 0;
    chl_rise_edge = 0;
    sym_first_take_edge = 0;
    chl_first_take_edge = 0;
    cycle = 0;
    apb_judged = 1'b0;
    apb_held = 1'b0;
    apb_state = APB_IDLE;
    apb_request = 1'b0;
    apb_done = 1'b0;
    apb_request_address = '0;
    apb_request_write = 1'b0;
    apb_request_data = '0;
    apb_request_reset = 0;
    apb_request_access = 1'b0;
    apb_request_delay = 0;
    apb_read_data = '0;
    apb_read_error = 1'b0;
    apb_reset_left = 0;
    apb_delay_left = 0;
    apb_waited = 0;
    apb_low_edges = 0;
    apb_high_edges = 0;
    apb_cycle = 0;
    set_columns = 64;
    column_bytes = 16;
    for (int index = 0; index < 2048; index++) begin
      channel[index / 1024][index / 64 % 16][index % 64] = '0;
      dirty[index / 1024][index / 64 % 16][index % 64] = 1'b1;
    end
    pending.delete();
    last_vector_on_bank[0] = -1;
    last_vector_on_bank[1] = -1;
    accepted_vectors = 0;
    output_vectors = 0;
    flushed_vectors = 0;
    accepted_beats = 0;
    parameter_sets.delete();
    parameter_sets.push_back(RESET_SET);
    definite_index = 0;
    latest_index = 0;
    last_used_index = 0;
    commit_state = COMMIT_NONE;
    commit_index = 0;
    commit_write_cycle = 0;
    cancelled_index = -1;
    cancelled_cycle = 0;
    staged = RESET_SET;
    reset_set_index = 0;
    reset_first_vector = 0;
    commit_cancelled = 1'b0;
    commit_outcome = OUTCOME_OPEN;
    demanded_outcome = OUTCOME_OPEN;
    commit_one_time = 0.0;
    commit_zero_time = 0.0;
    commit_context = "";
    reset_fall_time = 0.0;
    reset_rise_time = -1.0;
    hold_start_time = NEVER;
    hold_end_time = NEVER;
    core_run_time = 0.0;
    apb_sample_time = 0.0;
    apb_end_time = 0.0;
    apb_end_cycle = 0;
    apb_polling = 1'b0;
    apb_poll_transfer = 1'b0;
    poll_zero_time = 0.0;
    sym_items.delete();
    chl_items.delete();
    sgn_mode = READY_HIGH;
    sgn_ready_percent = 100;
    expect_sym_ready = 1'b0;
    expect_chl_ready = 1'b0;
    sgn_hold = 1'b0;
    sgn_held = '0;
    sign_wait = 0;
    beat_wait = 0;
    chl_stall_run = 0;
    sym_rise_cycle = -1;
    last_sign_cycle = -1000000;
    last_beat_cycle = -1000000;
    timed_vector = -1;
    timed_cycle = 0;
    timed_offset = 0;
    latency_checks = 0;

    // Settings
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    period_ns = 0.0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888;
    seed = 0;
    foreach (test_name[i])
      seed = seed * 31 + int'(test_name[i]);
    if ($value$plusargs("seed=%d", seed))
      seed = seed * 7919 + 13;
    void'($urandom(seed));
    // Shifts the expected sign latency, only to show the check failing
    latency_offset = 0;
    void'($value$plusargs("latency_offset=%d", latency_offset));
    apb_phase_ns = real'($urandom_range(9999)) / 1000.0;
    apb_period_ns = 10.0;
    $display("test %s, seed %0d, core period %0.3f ns, APB phase %0.3f ns", test_name, seed, period_ns, apb_phase_ns);
    run_clocks();

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "queue_sets": test_queue_sets();
      "bank_swap": test_bank_swap();
      "load_race": test_load_race();
      "mid_load": test_mid_load();
      "registers": test_registers();
      "extremes": test_extremes();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": begin
        test_reset_both();
        test_commit_reset();
      end
      "stalls": test_stalls();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(8);
    finish_run();
  end

endmodule
