`timescale 1ns/1ps

// Self-checking testbench of one pcd_slice, driven and judged at its own ports
module pcd_slice_tb;
  import pcd_tb_model::*;

  localparam int LANES = pcd_pkg::LANES;
  localparam int COLUMN_CYCLES = pcd_pkg::COLUMN_CYCLES;
  localparam int PHASE_CYCLES = pcd_pkg::PHASE_CYCLES;
  localparam int SLICE_ANTENNAS = pcd_pkg::SLICE_ANTENNAS;
  localparam int SCAN_CHAINS = pcd_pkg::SLICE_SCAN_CHAINS;

  // Port timing in edges after the edge that takes the command
  localparam int PSUM_EDGE = 5 + SLICE_ANTENNAS * COLUMN_CYCLES;
  localparam int SIGN_EDGE = 10 + SLICE_ANTENNAS * COLUMN_CYCLES;
  localparam int RESIDUAL_DEADLINE = 2;
  localparam int HUB_ROUND_TRIP = 7;
  localparam int ENABLE_LEAD = 2;
  localparam int RESET_CYCLES = 16;
  localparam int ITERATIONS_PER_VECTOR = 8;

  // The interface gives no edge for the SRAM write, so the gate is held open
  // for two edges after the one that takes ld_valid.
  localparam int WRITE_TAIL = 1;

  // Writes and reads of one bank are kept apart by the longest slice pipeline
  localparam int BANK_GUARD = SIGN_EDGE + 1;

  // No write is placed just before a reset, since its outcome is not specified
  localparam int RESET_WRITE_GUARD = 8;

  // psum_valid and sign_valid fall at the second edge that sees rst_n low,
  // so outputs are not judged at the first one.
  localparam int RESET_QUIET = 1;

  localparam int TARGET_NONE = 0;
  localparam int TARGET_PSUM = 1;
  localparam int TARGET_SIGN = 2;

  localparam int MAX_EDGES = 40000;
  localparam int MAX_ERRORS = 20;

  typedef struct packed {
    logic valid;
    logic context_index;
    logic pass;
    logic first;
    logic last;
    logic [3:0] set;
    logic bank;
    logic [7:0] tau;
    logic [7:0] beta;
  } command_t;

  typedef struct packed {
    logic valid;
    logic context_index;
    logic [191:0] data;
  } residual_t;

  typedef struct packed {
    logic valid;
    logic bank;
    logic [7:0] address;
    logic [127:0] data;
  } write_t;

  typedef struct packed {
    logic bank;
    logic [3:0] set;
    logic [7:0] tau;
    logic [7:0] beta;
    logic [11:0] rho;
    logic [1:0] residual_mode;
    logic [15:0] order;
  } vector_job_t;

  typedef struct packed {
    logic bank;
    logic [7:0] address;
    logic [127:0] data;
    logic [15:0] order;
  } write_job_t;

  // Ports
  logic clk = 1'b0;
  logic rst_n;
  logic clk_en;
  wire psum_valid;
  wire [319:0] psum_data;
  logic res_valid;
  logic res_context;
  logic [191:0] res_data;
  logic ctl_valid;
  logic ctl_context;
  logic ctl_pass;
  logic ctl_first;
  logic ctl_last;
  logic [3:0] ctl_set;
  logic ctl_bank;
  logic [7:0] cfg_tau;
  logic [7:0] cfg_beta;
  logic ld_valid;
  logic ld_bank;
  logic [7:0] ld_addr;
  logic [127:0] ld_data;
  wire sign_valid;
  wire [31:0] sign_data;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire [SCAN_CHAINS-1:0] scan_out;

  pcd_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_en(clk_en),
    .psum_valid(psum_valid),
    .psum_data(psum_data),
    .res_valid(res_valid),
    .res_context(res_context),
    .res_data(res_data),
    .ctl_valid(ctl_valid),
    .ctl_context(ctl_context),
    .ctl_pass(ctl_pass),
    .ctl_first(ctl_first),
    .ctl_last(ctl_last),
    .ctl_set(ctl_set),
    .ctl_bank(ctl_bank),
    .cfg_tau(cfg_tau),
    .cfg_beta(cfg_beta),
    .ld_valid(ld_valid),
    .ld_bank(ld_bank),
    .ld_addr(ld_addr),
    .ld_data(ld_data),
    .sign_valid(sign_valid),
    .sign_data(sign_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  int epochs;
  int vectors_per_epoch;
  int mixed_vectors;
  int reload_percent;
  int gap_percent;
  int start_percent;
  int write_percent;
  int idle_enable_percent;
  int toggle_percent;
  int lead_spread;
  int tail_spread;
  int deadline_percent;
  int earliest_percent;
  int hub_percent;
  int extra_residual_percent;
  int extreme_channel_percent;
  int saturated_residual_percent;
  int random_residual_percent;
  int strong_step_percent;
  int resets_planned;
  bit gated_resets;
  bit reset_transfers;

  // Loop bounds kept in variables so that Verilator does not unroll the loops
  int user_count;
  int antenna_count;
  int edge_count;

  // Plan, one entry for each clock edge
  command_t command_plan [];
  residual_t residual_plan [];
  write_t write_plan [];
  bit reset_plan [];
  bit enable_need [];
  bit enable_low [];
  bit enable_plan [];
  bit judge_off [];
  bit psum_due [];
  logic [319:0] psum_expected [];
  int psum_tag [];
  bit sign_due [];
  logic [31:0] sign_expected [];
  int sign_tag [];
  int plan_end;

  // Planner state
  logic [127:0] channel [2][256];
  vector_job_t vector_queue [$];
  int reloaded [2][$];
  write_job_t write_queue [$];
  int next_order;
  bit busy [2];
  int iteration [2];
  vector_job_t running [2];
  int vector_number [2];
  int forward_edge [2];
  int x_state [2][2*SLICE_ANTENNAS];
  int residual_value [2][2*USERS];
  int symbol_value [2][2*USERS];
  longint partial [2*USERS];
  int last_command_edge [2];
  int last_write_edge [2];
  int slot_edge;
  int slot_index;
  int reset_edge;
  int reset_target;
  int resume_edge;
  int reset_release;
  bit watch_command;
  bit watch_write;

  // Statistics
  int vectors_started;
  int vectors_finished;
  int vectors_aborted;
  int writes_planned;
  int resets_done;
  int saturated_residuals;
  int clipped_components;
  int extreme_columns_read;
  int deadline_residuals;
  int earliest_residuals;
  int extra_residuals;
  int enable_rises;
  int psum_checks;
  int sign_checks;
  int errors;

  // Playback state
  logic [7:0] active_tau [2];
  logic [7:0] active_beta [2];

  // Reporting
  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL: too many errors, stopping");
      $finish;
    end
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  // Settings of each run
  task automatic configure();
    epochs = 3;
    vectors_per_epoch = 4;
    mixed_vectors = 3;
    reload_percent = 60;
    gap_percent = 10;
    start_percent = 85;
    write_percent = 70;
    idle_enable_percent = 50;
    toggle_percent = 20;
    lead_spread = 3;
    tail_spread = 3;
    deadline_percent = 25;
    earliest_percent = 15;
    hub_percent = 30;
    extra_residual_percent = 20;
    extreme_channel_percent = 15;
    saturated_residual_percent = 15;
    random_residual_percent = 25;
    strong_step_percent = 20;
    resets_planned = 0;
    gated_resets = 0;
    reset_transfers = 0;

    case (test_name)
      "traffic": ;
      "extremes": begin
        epochs = 2;
        extreme_channel_percent = 70;
        saturated_residual_percent = 50;
        strong_step_percent = 60;
      end
      "tight": begin
        gap_percent = 0;
        start_percent = 100;
        write_percent = 50;
        idle_enable_percent = 0;
        toggle_percent = 100;
        lead_spread = 0;
        tail_spread = 0;
        deadline_percent = 50;
        earliest_percent = 50;
        hub_percent = 0;
        extra_residual_percent = 0;
      end
      "gated_reset": begin
        resets_planned = 5;
        gated_resets = 1;
        idle_enable_percent = 30;
      end
      "reset": begin
        resets_planned = 3;
        reset_transfers = 1;
        idle_enable_percent = 70;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Channel columns
  function automatic logic [7:0] channel_component(input bit extreme);
    int value;
    if (extreme) begin
      case ($urandom_range(6))
        0, 1: value = -128;
        2, 3: value = 127;
        4: value = -127;
        5: value = 0;
        default: value = random_range(-128, 127);
      endcase
    end else if (chance(50)) begin
      value = random_range(-128, 127);
    end else begin
      value = random_range(0, 56) + random_range(0, 56) + random_range(0, 56) + random_range(0, 56) - 112;
    end
    return 8'(value);
  endfunction

  function automatic logic [127:0] random_column(input bit extreme);
    logic [127:0] column;
    for (int part = 0; part < 2 * user_count; part++)
      column[8*part +: 8] = channel_component(extreme);
    return column;
  endfunction

  // Jobs, in the order in which the top would accept them
  task automatic add_load(input bit bank, input int set);
    write_job_t job;
    int order [SLICE_ANTENNAS];
    int other;
    int held;
    bit extreme;

    extreme = chance(extreme_channel_percent);
    for (int k = 0; k < antenna_count; k++)
      order[k] = k;
    for (int k = antenna_count - 1; k > 0; k--) begin
      other = random_range(0, k);
      held = order[k];
      order[k] = order[other];
      order[other] = held;
    end

    for (int k = 0; k < antenna_count; k++) begin
      job.bank = bank;
      job.address = {4'(set), 4'(order[k])};
      job.data = random_column(extreme);
      job.order = 16'(next_order);
      write_queue.push_back(job);
    end
    next_order++;
  endtask

  task automatic add_vector(input bit bank, input int set);
    vector_job_t job;
    job.bank = bank;
    job.set = 4'(set);
    if (chance(strong_step_percent)) begin
      job.tau = 8'(random_range(160, 255));
      job.beta = 8'(random_range(96, 255));
    end else if (chance(50)) begin
      job.tau = 8'(random_range(16, 128));
      job.beta = 8'(random_range(40, 96));
    end else begin
      job.tau = 8'($urandom);
      job.beta = 8'($urandom);
    end
    job.rho = 12'(random_range(0, 4095));
    if (chance(saturated_residual_percent))
      job.residual_mode = 2'd2;
    else if (chance(random_residual_percent))
      job.residual_mode = 2'd1;
    else
      job.residual_mode = 2'd0;
    job.order = 16'(next_order);
    next_order++;
    vector_queue.push_back(job);
  endtask

  // Vectors favour the sets reloaded last, so that late writes are read
  function automatic int vector_set(input bit bank);
    int set;
    if (reloaded[bank].size() > 0 && chance(75)) begin
      set = reloaded[bank][random_range(0, reloaded[bank].size() - 1)];
      return set;
    end
    return random_range(0, 15);
  endfunction

  task automatic make_jobs();
    int sets [32];
    int other;
    int held;
    int set;
    bit bank;

    // Every column of both banks first, sets in random order
    for (int index = 0; index < 2 * antenna_count; index++)
      sets[index] = index;
    for (int index = 2 * antenna_count - 1; index > 0; index--) begin
      other = random_range(0, index);
      held = sets[index];
      sets[index] = sets[other];
      sets[other] = held;
    end
    for (int index = 0; index < 2 * antenna_count; index++)
      add_load(sets[index] / 16 == 1, sets[index] % 16);

    // Vectors on one bank while the other is reloaded, then swap
    bank = 1'($urandom);
    for (int epoch = 0; epoch < epochs; epoch++) begin
      reloaded[!bank].delete();
      for (int index = 0; index < vectors_per_epoch; index++) begin
        add_vector(bank, vector_set(bank));
        if (chance(reload_percent)) begin
          set = random_range(0, 15);
          add_load(!bank, set);
          reloaded[!bank].push_back(set);
        end
      end
      bank = !bank;
    end

    // Both banks at once
    for (int index = 0; index < mixed_vectors; index++) begin
      bank = 1'($urandom);
      add_vector(bank, vector_set(bank));
    end
  endtask

  // Gate enable needed at the edges from first to last
  function automatic void need_enable(input int first, input int last);
    for (int e = (first < 0 ? 0 : first); e <= last && e < edge_count; e++)
      enable_need[e] = 1'b1;
  endfunction

  function automatic int enable_lead();
    return ENABLE_LEAD + random_range(0, lead_spread);
  endfunction

  // Reference arithmetic of one slice
  function automatic logic [319:0] forward_sums(input int context_index);
    logic [319:0] sums;
    logic [127:0] column;
    longint sum_i;
    longint sum_q;
    int hi;
    int hq;
    int xi;
    int xq;

    sums = '0;
    for (int user = 0; user < user_count; user++) begin
      sum_i = 0;
      sum_q = 0;
      for (int k = 0; k < antenna_count; k++) begin
        column = channel[running[context_index].bank][{running[context_index].set, 4'(k)}];
        hi = channel_i(column, user);
        hq = channel_q(column, user);
        xi = x_state[context_index][2*k];
        xq = x_state[context_index][2*k+1];
        sum_i += longint'(hi * xi - hq * xq);
        sum_q += longint'(hi * xq + hq * xi);
      end
      partial[2*user] = sum_i;
      partial[2*user+1] = sum_q;
      sums[40*user +: 20] = 20'(sum_i);
      sums[40*user+20 +: 20] = 20'(sum_q);
    end
    return sums;
  endfunction

  // Residual of the pass: the hub's, from random partial sums of the other
  // three slices, or random, or saturated
  function automatic void choose_residual(input int context_index);
    int value;
    int width;
    longint others;

    for (int part = 0; part < 2 * user_count; part++) begin
      case (running[context_index].residual_mode)
        2'd0: begin
          width = random_range(0, 19);
          others = longint'(random_range(-(1 << width), (1 << width) - 1));
          value = residual(partial[part] + others, int'(running[context_index].rho), symbol_value[context_index][part]);
        end
        2'd1: value = random_range(-2048, 2047);
        default: begin
          case ($urandom_range(4))
            0, 1: value = 2047;
            2, 3: value = -2048;
            default: value = random_range(-2048, 2047);
          endcase
        end
      endcase
      if (value == 2047 || value == -2048)
        saturated_residuals++;
      residual_value[context_index][part] = value;
    end
  endfunction

  function automatic logic [191:0] packed_residual(input int context_index);
    logic [191:0] data;
    for (int part = 0; part < 2 * user_count; part++)
      data[12*part +: 12] = 12'(residual_value[context_index][part]);
    return data;
  endfunction

  // Backward pass, step and projection, giving the signs
  function automatic logic [31:0] backward_step(input int context_index, input bit first);
    logic [127:0] column;
    logic [31:0] signs;
    longint gradient [2];
    longint d;
    longint scaled;
    int hi;
    int hq;
    int ri;
    int rq;
    int x_old;
    int tau;
    int beta;
    bit extreme;

    tau = int'(running[context_index].tau);
    beta = int'(running[context_index].beta);
    for (int k = 0; k < antenna_count; k++) begin
      column = channel[running[context_index].bank][{running[context_index].set, 4'(k)}];
      gradient[0] = 0;
      gradient[1] = 0;
      extreme = 1'b0;
      for (int user = 0; user < user_count; user++) begin
        hi = channel_i(column, user);
        hq = channel_q(column, user);
        ri = residual_value[context_index][2*user];
        rq = residual_value[context_index][2*user+1];
        gradient[0] += longint'(hi * ri + hq * rq);
        gradient[1] += longint'(hi * rq - hq * ri);
        if (hi == -128 || hq == -128 || hi == 127 || hq == 127)
          extreme = 1'b1;
      end
      if (extreme)
        extreme_columns_read++;

      for (int part = 0; part < 2; part++) begin
        x_old = first ? 0 : x_state[context_index][2*k+part];
        d = (longint'(tau) * gradient[part] + 64'sd131072) >>> 18;
        scaled = (longint'(beta) * (longint'(x_old) - d) + 32) >>> 6;
        if (scaled > 64 || scaled < -64)
          clipped_components++;
        x_state[context_index][2*k+part] = step(x_old, gradient[part], tau, beta);
        signs[2*k+part] = x_state[context_index][2*k+part] < 0;
      end
    end
    return signs;
  endfunction

  // Slot commands
  task automatic try_start(input int context_index, input int now);
    vector_job_t job;

    if (vector_queue.size() == 0)
      return;
    if (!chance(start_percent) && !watch_command)
      return;
    job = vector_queue[0];
    for (int index = 0; index < write_queue.size(); index++)
      if (write_queue[index].order < job.order && write_queue[index].bank == job.bank)
        return;
    if (last_write_edge[job.bank] + BANK_GUARD > now)
      return;

    void'(vector_queue.pop_front());
    busy[context_index] = 1'b1;
    iteration[context_index] = 0;
    running[context_index] = job;
    vector_number[context_index] = vectors_started;
    vectors_started++;
    for (int part = 0; part < 2 * antenna_count; part++)
      x_state[context_index][part] = 0;
    for (int part = 0; part < 2 * user_count; part++)
      symbol_value[context_index][part] = random_range(-64, 63);

    // Resets in mid-traffic, some landing on a partial-sum or sign edge
    if (resets_planned > resets_done && reset_edge < 0 && reset_target == TARGET_NONE
        && vectors_started % 3 == 2) begin
      case ($urandom_range(gated_resets ? 3 : 2))
        0: reset_edge = now + random_range(12, 1100);
        1: reset_target = TARGET_SIGN;
        default: reset_target = TARGET_PSUM;
      endcase
    end
  endtask

  task automatic plan_forward(input int context_index, input int now);
    command_t command;
    int due;

    command.valid = 1'b1;
    command.context_index = 1'(context_index);
    command.pass = 1'b0;
    command.first = iteration[context_index] == 0;
    command.last = iteration[context_index] == ITERATIONS_PER_VECTOR - 1;
    command.set = running[context_index].set;
    command.bank = running[context_index].bank;
    command.tau = running[context_index].tau;
    command.beta = running[context_index].beta;
    command_plan[now] = command;
    last_command_edge[command.bank] = now;
    need_enable(now - enable_lead(), now + PSUM_EDGE + random_range(0, tail_spread));

    due = now + PSUM_EDGE;
    psum_due[due] = 1'b1;
    psum_expected[due] = forward_sums(context_index);
    psum_tag[due] = vector_number[context_index] * 256 + iteration[context_index] * 2 + context_index;
    choose_residual(context_index);
    forward_edge[context_index] = now;

    if (reset_target == TARGET_PSUM) begin
      reset_target = TARGET_NONE;
      reset_edge = due + random_range(-2, 1);
    end
  endtask

  function automatic int free_residual_edge(input int first, input int last, input int choice);
    for (int e = choice; e >= first; e--)
      if (!residual_plan[e].valid)
        return e;
    for (int e = choice + 1; e <= last; e++)
      if (!residual_plan[e].valid)
        return e;
    return -1;
  endfunction

  task automatic deliver_residual(input int context_index, input int backward);
    int earliest;
    int latest;
    int choice;
    int pick;
    int extra;

    earliest = forward_edge[context_index] + PSUM_EDGE + 1;
    latest = backward + RESIDUAL_DEADLINE;
    pick = int'($urandom_range(99));
    if (pick < deadline_percent)
      choice = latest;
    else if (pick < deadline_percent + earliest_percent)
      choice = earliest;
    else if (pick < deadline_percent + earliest_percent + hub_percent)
      choice = forward_edge[context_index] + PSUM_EDGE + HUB_ROUND_TRIP;
    else
      choice = random_range(earliest, latest);
    if (choice > latest)
      choice = latest;

    choice = free_residual_edge(earliest, latest, choice);
    if (choice < 0) begin
      fail("planner found no edge for a residual");
      return;
    end
    if (choice == latest)
      deadline_residuals++;
    if (choice == earliest)
      earliest_residuals++;
    residual_plan[choice] = '{valid: 1'b1, context_index: 1'(context_index), data: packed_residual(context_index)};
    need_enable(choice - ENABLE_LEAD, choice);

    // A stray residual for the same context first, which the real one replaces
    if (choice > earliest && chance(extra_residual_percent)) begin
      extra = free_residual_edge(earliest, choice - 1, random_range(earliest, choice - 1));
      if (extra >= 0) begin
        residual_plan[extra] = '{valid: 1'b1, context_index: 1'(context_index), data: {6{32'($urandom)}}};
        extra_residuals++;
      end
    end
  endtask

  task automatic plan_backward(input int context_index, input int now);
    command_t command;
    logic [31:0] signs;
    int due;

    command.valid = 1'b1;
    command.context_index = 1'(context_index);
    command.pass = 1'b1;
    command.first = iteration[context_index] == 0;
    command.last = iteration[context_index] == ITERATIONS_PER_VECTOR - 1;
    command.set = running[context_index].set;
    command.bank = running[context_index].bank;
    command.tau = 8'($urandom);
    command.beta = 8'($urandom);
    command_plan[now] = command;
    last_command_edge[command.bank] = now;
    need_enable(now - enable_lead(), now + SIGN_EDGE + random_range(0, tail_spread));

    deliver_residual(context_index, now);
    signs = backward_step(context_index, command.first);

    if (command.last) begin
      due = now + SIGN_EDGE;
      sign_due[due] = 1'b1;
      sign_expected[due] = signs;
      sign_tag[due] = vector_number[context_index] * 256 + context_index;
      busy[context_index] = 1'b0;
      vectors_finished++;
      if (reset_target == TARGET_SIGN) begin
        reset_target = TARGET_NONE;
        reset_edge = due + random_range(-2, 1);
      end
    end
    iteration[context_index]++;
  endtask

  task automatic run_slot(input int now);
    int kind;
    int context_index;

    kind = slot_index % 4;
    context_index = kind % 2;
    if (kind < 2) begin
      if (!busy[context_index])
        try_start(context_index, now);
      if (busy[context_index]) begin
        if (watch_command) begin
          $display("reset %0d: first command at release + %0d", resets_done, now - reset_release);
          watch_command = 1'b0;
        end
        plan_forward(context_index, now);
      end
    end else if (busy[context_index]) begin
      plan_backward(context_index, now);
    end

    slot_index++;
    slot_edge = now + PHASE_CYCLES + (chance(gap_percent) ? random_range(1, 24) : 0);
  endtask

  // Channel writes, with the top's ordering against vectors on the same bank
  task automatic run_writes(input int now);
    write_job_t job;

    if (write_queue.size() == 0)
      return;
    if (reset_edge >= 0 && now >= reset_edge - RESET_WRITE_GUARD)
      return;
    if (!chance(write_percent) && now != resume_edge)
      return;
    job = write_queue[0];
    for (int c = 0; c < 2; c++)
      if (busy[c] && running[c].bank == job.bank)
        return;
    for (int index = 0; index < vector_queue.size(); index++)
      if (vector_queue[index].order < job.order && vector_queue[index].bank == job.bank)
        return;
    if (last_command_edge[job.bank] + BANK_GUARD > now)
      return;

    void'(write_queue.pop_front());
    if (watch_write) begin
      $display("reset %0d: first write at release + %0d", resets_done, now - reset_release);
      watch_write = 1'b0;
    end
    write_plan[now] = '{valid: 1'b1, bank: job.bank, address: job.address, data: job.data};
    channel[job.bank][job.address] = job.data;
    last_write_edge[job.bank] = now;
    writes_planned++;
    need_enable(now - enable_lead(), now + WRITE_TAIL + random_range(0, tail_spread));
  endtask

  // Resets: everything in flight is dropped, the channel store is kept
  task automatic plan_reset(input int now, input bit power_up);
    int length;
    int release_edge;
    int low_end;
    int pulse;
    vector_job_t next;

    length = chance(50) ? RESET_CYCLES : RESET_CYCLES + random_range(1, 8);
    release_edge = now + length;
    for (int e = now; e < release_edge; e++)
      reset_plan[e] = 1'b1;
    for (int e = now; e < now + RESET_QUIET; e++)
      judge_off[e] = 1'b1;

    for (int c = 0; c < 2; c++) begin
      if (busy[c])
        vectors_aborted++;
      busy[c] = 1'b0;
    end
    for (int e = now; e < now + 4 * PHASE_CYCLES + SIGN_EDGE && e < edge_count; e++) begin
      psum_due[e] = 1'b0;
      sign_due[e] = 1'b0;
      residual_plan[e].valid = 1'b0;
    end

    // With the gate closed, from the reset or up to two edges later
    if (gated_resets) begin
      if (chance(35)) begin
        low_end = release_edge - 1;
        resume_edge = release_edge + 1;
      end else begin
        low_end = release_edge + random_range(1, 60);
        resume_edge = low_end + ENABLE_LEAD + random_range(0, 20);
      end
      for (int e = now + (power_up || chance(75) ? 0 : random_range(1, 2)); e < low_end; e++)
        enable_low[e] = 1'b1;
    end else begin
      resume_edge = release_edge + (chance(50) ? 1 : random_range(2, 20));
    end

    // Transfers that the slice must ignore while it is in reset
    if (reset_transfers && !power_up) begin
      pulse = random_range(now + 4, release_edge - 1);
      command_plan[pulse] = '{valid: 1'b1, context_index: 1'($urandom), pass: 1'b0, first: 1'b1,
                              last: 1'($urandom), set: 4'($urandom), bank: 1'($urandom), tau: 8'($urandom),
                              beta: 8'($urandom)};
      for (int index = 0; index < 3; index++) begin
        pulse = random_range(now + 4, release_edge - 1);
        next.bank = 1'($urandom);
        next.set = 4'($urandom);
        if (vector_queue.size() > 0)
          next = vector_queue[0];
        write_plan[pulse] = '{valid: 1'b1, bank: next.bank, address: {next.set, 4'($urandom)},
                              data: {4{32'($urandom)}}};
      end
    end

    slot_edge = resume_edge + (chance(50) ? 0 : random_range(1, 3));
    slot_index = random_range(0, 3);
    reset_release = release_edge;
    reset_edge = -1;
    reset_target = TARGET_NONE;
    if (!power_up)
      resets_done++;
    watch_command = 1'b1;
    watch_write = 1'b1;
  endtask

  // The whole run, edge by edge, before the clock starts
  task automatic plan_run();
    int now;
    int quiet_edge;
    bit level;

    command_plan = new[edge_count];
    residual_plan = new[edge_count];
    write_plan = new[edge_count];
    reset_plan = new[edge_count];
    enable_need = new[edge_count];
    enable_low = new[edge_count];
    enable_plan = new[edge_count];
    judge_off = new[edge_count];
    psum_due = new[edge_count];
    psum_expected = new[edge_count];
    psum_tag = new[edge_count];
    sign_due = new[edge_count];
    sign_expected = new[edge_count];
    sign_tag = new[edge_count];
    for (int e = 0; e < edge_count; e++) begin
      command_plan[e] = '0;
      residual_plan[e] = '0;
      write_plan[e] = '0;
      reset_plan[e] = 1'b0;
      enable_need[e] = 1'b0;
      enable_low[e] = 1'b0;
      enable_plan[e] = 1'b0;
      judge_off[e] = 1'b0;
      psum_due[e] = 1'b0;
      psum_expected[e] = '0;
      psum_tag[e] = 0;
      sign_due[e] = 1'b0;
      sign_expected[e] = '0;
      sign_tag[e] = 0;
    end

    next_order = 0;
    vectors_started = 0;
    for (int c = 0; c < 2; c++) begin
      busy[c] = 1'b0;
      iteration[c] = 0;
      forward_edge[c] = 0;
      last_command_edge[c] = -BANK_GUARD;
      last_write_edge[c] = -BANK_GUARD;
    end
    reset_edge = -1;
    reset_target = TARGET_NONE;
    watch_command = 1'b0;
    watch_write = 1'b0;
    make_jobs();

    // Power-up reset, then a reset during the first loads
    plan_reset(0, 1'b1);
    if (resets_planned > 0)
      reset_edge = resume_edge + random_range(60, 300);

    quiet_edge = -1;
    for (now = 0; now < edge_count - 4 * PHASE_CYCLES - 2 * SIGN_EDGE; now++) begin
      if (now == reset_edge)
        plan_reset(now, 1'b0);
      if (now >= resume_edge) begin
        if (now == slot_edge)
          run_slot(now);
        run_writes(now);
      end

      if (vector_queue.size() == 0 && write_queue.size() == 0 && !busy[0] && !busy[1] && reset_edge < 0
          && reset_target == TARGET_NONE) begin
        if (quiet_edge < 0)
          quiet_edge = now + SIGN_EDGE + 64;
        if (now >= quiet_edge)
          break;
      end else begin
        quiet_edge = -1;
      end
    end
    if (quiet_edge < 0 || now < quiet_edge)
      fail("planner ran out of edges");
    if (resets_done < resets_planned)
      fail($sformatf("planner placed %0d of %0d resets", resets_done, resets_planned));
    plan_end = now;

    // Gate enable: needed, held low, or free
    level = 1'b0;
    for (int e = 0; e <= plan_end; e++) begin
      if (chance(toggle_percent))
        level = chance(idle_enable_percent);
      if (enable_low[e])
        enable_plan[e] = 1'b0;
      else if (enable_need[e])
        enable_plan[e] = 1'b1;
      else
        enable_plan[e] = level;
      if (e > 0 && enable_plan[e] && !enable_plan[e - 1])
        enable_rises++;
    end
  endtask

  // Inputs sampled at edge n, garbage wherever the valid is low
  function automatic logic [7:0] garbage_parameter(input logic [7:0] keep0, input logic [7:0] keep1);
    logic [7:0] value;
    value = 8'($urandom);
    while (value == keep0 || value == keep1)
      value = value + 8'd1;
    return value;
  endfunction

  task automatic drive(input int n);
    command_t command;

    rst_n = !reset_plan[n];
    clk_en = enable_plan[n];
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = SCAN_CHAINS'($urandom);

    command = command_plan[n];
    ctl_valid = command.valid;
    if (command.valid) begin
      ctl_context = command.context_index;
      ctl_pass = command.pass;
      ctl_first = command.first;
      ctl_last = command.last;
      ctl_set = command.set;
      ctl_bank = command.bank;
    end else begin
      ctl_context = 1'($urandom);
      ctl_pass = 1'($urandom);
      ctl_first = 1'($urandom);
      ctl_last = 1'($urandom);
      ctl_set = 4'($urandom);
      ctl_bank = 1'($urandom);
    end
    if (command.valid && command.first && !command.pass) begin
      cfg_tau = command.tau;
      cfg_beta = command.beta;
      if (!reset_plan[n]) begin
        active_tau[command.context_index] = command.tau;
        active_beta[command.context_index] = command.beta;
      end
    end else begin
      cfg_tau = garbage_parameter(active_tau[0], active_tau[1]);
      cfg_beta = garbage_parameter(active_beta[0], active_beta[1]);
    end

    res_valid = residual_plan[n].valid;
    if (residual_plan[n].valid) begin
      res_context = residual_plan[n].context_index;
      res_data = residual_plan[n].data;
    end else begin
      res_context = 1'($urandom);
      res_data = {6{32'($urandom)}};
    end

    ld_valid = write_plan[n].valid;
    if (write_plan[n].valid) begin
      ld_bank = write_plan[n].bank;
      ld_addr = write_plan[n].address;
      ld_data = write_plan[n].data;
    end else begin
      ld_bank = 1'($urandom);
      ld_addr = 8'($urandom);
      ld_data = {4{32'($urandom)}};
    end
  endtask

  // Outputs after edge n
  function automatic string tag_text(input int tag, input bit with_iteration);
    if (with_iteration)
      return $sformatf("vector %0d (context %s, iteration %0d)", tag / 256, tag % 2 ? "B" : "A", (tag % 256) / 2);
    return $sformatf("vector %0d (context %s)", tag / 256, tag % 2 ? "B" : "A");
  endfunction

  task automatic judge(input int n);
    int user;
    string owner;

    if (judge_off[n])
      return;

    if (psum_valid !== psum_due[n]) begin
      owner = psum_due[n] ? tag_text(psum_tag[n], 1) : "no partial sum";
      fail($sformatf("edge %0d: psum_valid is %b, expected %b (%s)", n, psum_valid, psum_due[n], owner));
    end else if (psum_due[n]) begin
      psum_checks++;
      if (psum_data !== psum_expected[n]) begin
        user = 0;
        while (user < user_count - 1 && psum_data[40*user +: 40] === psum_expected[n][40*user +: 40])
          user++;
        fail($sformatf("edge %0d: psum_data of %s, user %0d is I %0d Q %0d, expected I %0d Q %0d", n,
                       tag_text(psum_tag[n], 1), user, $signed(psum_data[40*user +: 20]),
                       $signed(psum_data[40*user+20 +: 20]), $signed(psum_expected[n][40*user +: 20]),
                       $signed(psum_expected[n][40*user+20 +: 20])));
      end
    end

    if (sign_valid !== sign_due[n]) begin
      owner = sign_due[n] ? tag_text(sign_tag[n], 0) : "no sign word";
      fail($sformatf("edge %0d: sign_valid is %b, expected %b (%s)", n, sign_valid, sign_due[n], owner));
    end else if (sign_due[n]) begin
      sign_checks++;
      if (sign_data !== sign_expected[n])
        fail($sformatf("edge %0d: sign_data of %s is %h, expected %h", n, tag_text(sign_tag[n], 0), sign_data,
                       sign_expected[n]));
    end
  endtask

  // Run
  initial begin
    errors = 0;
    vectors_finished = 0;
    vectors_aborted = 0;
    writes_planned = 0;
    resets_done = 0;
    saturated_residuals = 0;
    clipped_components = 0;
    extreme_columns_read = 0;
    deadline_residuals = 0;
    earliest_residuals = 0;
    extra_residuals = 0;
    enable_rises = 0;
    psum_checks = 0;
    sign_checks = 0;
    user_count = USERS;
    antenna_count = SLICE_ANTENNAS;
    edge_count = MAX_EDGES;
    for (int c = 0; c < 2; c++) begin
      active_tau[c] = 8'h00;
      active_beta[c] = 8'h00;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "traffic";
    seed = 0;
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + int'(test_name[i]);
    if ($value$plusargs("seed=%d", seed))
      seed = seed * 7919 + 13;
    void'($urandom(seed));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888;
    $display("slice bench: test %s, seed %0d, %0d lanes, period %0.3f ns", test_name, seed, LANES, period_ns);

    configure();
    plan_run();
    $display("plan: %0d edges, %0d vectors, %0d column writes, %0d resets", plan_end, vectors_started,
             writes_planned, resets_done);

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(2.0 * period_ns * real'(plan_end) + 1000.0);
        fail("watchdog");
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    join_none

    drive(0);
    for (int n = 1; n <= plan_end; n++) begin
      @(negedge clk);
      judge(n - 1);
      drive(n);
    end
    @(negedge clk);
    judge(plan_end);

    $display("%0d vectors finished, %0d cut by resets, %0d partial sums and %0d sign words checked",
             vectors_finished, vectors_aborted, psum_checks, sign_checks);
    $display("%0d saturated residual components, %0d clipped x components, %0d columns with -128 or +127 read",
             saturated_residuals, clipped_components, extreme_columns_read);
    $display("%0d residuals at the deadline, %0d at the earliest edge, %0d stray residuals, clk_en raised %0d times",
             deadline_residuals, earliest_residuals, extra_residuals, enable_rises);
    if (errors == 0 && vectors_finished > 0 && psum_checks > 0 && sign_checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
