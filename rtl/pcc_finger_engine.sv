// Finger engine

module pcc_finger_engine #(
  parameter int ENGINE = 0
) (
  input  logic             clk,
  // rst_n also clears the registers behind the table controls at a clock edge
  // verilator lint_off SYNCASYNCNET
  input  logic             rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic             scan_en,
  input  logic [1:0]       phase,
  input  logic             advance,
  input  logic [23:0]      engine_sample,
  input  logic             copy_instant,
  input  logic [11:0]      residual_i,
  input  logic [11:0]      residual_q,
  input  logic [31:0]      own_code,
  input  logic [4:0]       mu,
  input  logic [4:0]       dll_p,
  input  logic [4:0]       dll_i,
  input  logic [4:0]       pll_p,
  input  logic [4:0]       pll_i,
  input  logic             gain_on,
  input  logic             pll_on,
  input  logic             dll_on,
  output logic [15:0]      replica_i,
  output logic [15:0]      replica_q,
  input  logic             bus_select,
  input  logic             bus_write,
  input  logic [13:0]      bus_address,
  input  logic [31:0]      bus_wdata,
  output logic             bus_done,
  output logic             bus_error,
  output logic [31:0]      bus_rdata,
  input  logic             commit,
  input  logic [3:0]       commit_restart,
  output logic [3:0]       fetch_toggle,
  output logic [3:0][16:0] fetch_symbol,
  input  logic [3:0]       fetch_done,
  input  logic [3:0][1:0]  fetch_data
);

  localparam logic [21:0] CODE_HIGH_LAST = 22'd3145727;
  localparam logic [16:0] SYMBOL_LAST = 17'd98303;
  localparam logic [27:0] CODE_MODULUS = 28'd201326592;
  localparam logic [27:0] DELAY_MIN = 28'd131072;
  localparam logic [27:0] DELAY_MAX = 28'd201195520;
  localparam logic [3:0] FIRST_TABLE = 4'(3 * ENGINE);
  localparam int QUEUE_FIRST = 4;
  localparam int QUEUE_LAST = 19;

  typedef struct packed {
    logic [1:0]  slot;
    logic        run;
    logic        first;
    logic        last;
    logic [11:0] early_i;
    logic [11:0] early_q;
    logic [11:0] prompt_i;
    logic [11:0] prompt_q;
    logic [11:0] late_i;
    logic [11:0] late_q;
    logic [9:0]  cosine;
    logic [9:0]  sine;
  } queue_entry_t;

  typedef struct packed {
    logic [1:0] slot;
    logic       run;
    logic       first;
    logic       last;
  } tag_t;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_DECODE,
    BUS_SELECT,
    BUS_MEMORY,
    BUS_CAPTURE,
    BUS_ANSWER
  } bus_state_t;

  // Saturate to 16 bits
  function automatic logic [15:0] saturate_16(input logic signed [44:0] value);
    if (value > 45'sd32767) begin
      return 16'h7fff;
    end
    if (value < -45'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Saturate to 24 bits
  function automatic logic [23:0] saturate_24(input logic signed [25:0] value);
    if (value > 26'sd8388607) begin
      return 24'h7fffff;
    end
    if (value < -26'sd8388608) begin
      return 24'h800000;
    end
    return value[23:0];
  endfunction

  // Limit a gain step to 25 bits, which leaves the saturated sum unchanged
  function automatic logic [24:0] saturate_25(input logic signed [29:0] value);
    if (value > 30'sd16777215) begin
      return 25'h0ffffff;
    end
    if (value < -30'sd16777216) begin
      return 25'h1000000;
    end
    return value[24:0];
  endfunction

  // Sum eight taps with the chip signs
  // The ones that complete each negated tap come in as one count.
  function automatic logic [11:0] shape(input logic [63:0] word, input logic [7:0] negate, input logic [3:0] count);
    logic signed [11:0] total;
    total = 12'(count);
    for (int t = 0; t < 8; t++) begin
      total = total + 12'(signed'(word[8*t +: 8] ^ {8{negate[t]}}));
    end
    return total;
  endfunction

  // Count the negated chips
  function automatic logic [3:0] ones(input logic [7:0] negate);
    logic [3:0] total;
    total = 4'd0;
    for (int t = 0; t < 8; t++) begin
      total = total + 4'(negate[t]);
    end
    return total;
  endfunction

  logic engine_clk;
  logic engine_gate_enable;

  // Gate the pipeline with the sample clock enable
  // The gate also opens in reset, so that every register behind it is cleared
  // from any start state. Only idle entries are in the pipeline then.
  assign engine_gate_enable = advance || !rst_n;

  pcc_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // Finger settings, pending and active
  logic [3:0]  enable_pending;
  logic [27:0] delay_pending [4];
  logic [31:0] gain_pending [4];
  logic [31:0] freq_pending [4];
  logic [31:0] phase_pending [4];
  logic [15:0] rate_pending [4];
  logic [3:0]  enable_active;
  logic [27:0] delay_active [4];
  logic [31:0] gain_active [4];
  logic [31:0] freq_active [4];
  logic [31:0] phase_active [4];
  logic [15:0] rate_active [4];
  logic [27:0] delay_complement [4];
  logic        commit_held;
  logic        commit_apply;

  // Finger state arrays, written only by E2
  logic [39:0] code_state [4];
  logic [15:0] rate_state [4];
  logic [31:0] nco_state [4];
  logic [31:0] freq_state [4];
  logic [23:0] gain_i_state [4];
  logic [23:0] gain_q_state [4];
  logic [5:0]  warm_state [4];
  logic [3:0]  state_write;

  // Loop increments waiting for the middle of the window
  logic [3:0]  pending_valid;
  logic [15:0] pending_code [4];
  logic [15:0] pending_rate [4];
  logic [31:0] pending_theta [4];
  logic [31:0] pending_freq [4];
  logic [24:0] pending_gain_i [4];
  logic [24:0] pending_gain_q [4];

  // Window copy of the enables
  logic [3:0]  run_copy;
  logic [3:0]  ran;
  logic [3:0]  start_flag;
  logic [3:0]  restart_pending;
  logic [27:0] start_code [4];
  logic [16:0] next_window_symbol;
  logic        window_opened;
  logic        start_window;
  logic [1:0]  slot;

  // Window copy of the shared settings
  logic [31:0] own_code_copy;
  logic [31:0] own_code_window;
  logic [4:0]  mu_copy;
  logic [4:0]  dll_p_copy;
  logic [4:0]  dll_i_copy;
  logic [4:0]  pll_p_copy;
  logic [4:0]  pll_i_copy;
  logic        gain_on_copy;
  logic        pll_on_copy;
  logic        dll_on_copy;

  // Symbol buffers and fetches
  logic [1:0]  buffer_data [4][2];
  logic [1:0]  buffer_valid [4];
  logic [3:0]  fetch_wait;

  // E0
  logic        e0_window_start;
  logic        e0_late_window;
  logic        e0_window_first;
  logic        e0_run;
  logic        e0_start;
  logic        e0_late_start;
  logic        e0_update;
  logic        e0_live;
  logic [18:0] e0_code_sum;
  logic [17:0] e0_code_low;
  logic [21:0] e0_code_high;
  logic        e0_carry;
  logic [31:0] e0_theta;
  logic [31:0] e0_freq;
  logic [31:0] e0_theta_step;
  logic [31:0] e0_freq_step;
  logic [15:0] e0_rate;
  logic [23:0] e0_gain_i;
  logic [23:0] e0_gain_q;
  logic [5:0]  e0_warm;

  // E1
  logic [1:0]  e1_slot;
  logic        e1_run;
  logic        e1_start;
  logic        e1_live;
  logic        e1_first;
  logic        e1_last;
  logic [17:0] e1_code_low;
  logic [21:0] e1_code_high;
  logic        e1_carry;
  logic [31:0] e1_theta;
  logic [31:0] e1_freq;
  logic [31:0] e1_theta_step;
  logic [31:0] e1_freq_step;
  logic [15:0] e1_rate;
  logic [23:0] e1_gain_i;
  logic [23:0] e1_gain_q;
  logic [5:0]  e1_warm;
  logic [21:0] e1_code_high_next;
  logic [16:0] e1_symbol;
  logic [16:0] e1_symbol_next;
  logic        e1_advanced;

  // E2
  logic [1:0]  e2_slot;
  logic        e2_run;
  logic        e2_start;
  logic        e2_live;
  logic        e2_first;
  logic        e2_last;
  logic [39:0] e2_code;
  logic [16:0] e2_symbol_next;
  logic        e2_advanced;
  logic [31:0] e2_theta;
  logic [31:0] e2_freq;
  logic [15:0] e2_rate;
  logic [23:0] e2_gain_i;
  logic [23:0] e2_gain_q;
  logic [5:0]  e2_warm;
  logic [16:0] e2_symbol;
  logic [7:0]  e2_negate_i;
  logic [7:0]  e2_negate_q;
  logic [9:0]  e2_cosine;
  logic [9:0]  e2_sine;

  // E3
  logic [1:0]  e3_slot;
  logic        e3_run;
  logic        e3_live;
  logic        e3_first;
  logic        e3_last;
  logic [7:0]  e3_negate_i [3];
  logic [7:0]  e3_negate_q [3];
  logic [3:0]  e3_count_i [3];
  logic [3:0]  e3_count_q [3];
  logic        read_fresh;
  logic [11:0] shape_fresh [6];
  logic [11:0] shape_held [6];
  logic [9:0]  e3_cosine;
  logic [9:0]  e3_sine;
  logic [11:0] e3_gain_i;
  logic [11:0] e3_gain_q;
  logic [63:0] early_word;
  logic [63:0] prompt_word;
  logic [63:0] late_word;
  queue_entry_t e3_entry;

  // E4 to E8
  queue_entry_t queue [QUEUE_FIRST:QUEUE_LAST];
  logic signed [11:0] e4_gain_i;
  logic signed [11:0] e4_gain_q;
  logic signed [17:0] e4_rotate_low [2][2];
  logic signed [16:0] e4_rotate_high [2][2];
  logic signed [17:0] e5_rotate_low [2][2];
  logic signed [16:0] e5_rotate_high [2][2];
  logic signed [11:0] e5_gain_i;
  logic signed [11:0] e5_gain_q;
  logic signed [12:0] e5_rotated_i;
  logic signed [12:0] e5_rotated_q;
  logic signed [12:0] e6_rotated_i;
  logic signed [12:0] e6_rotated_q;
  logic signed [11:0] e6_gain_i;
  logic signed [11:0] e6_gain_q;
  logic signed [19:0] e6_scale_low [2][2];
  logic signed [18:0] e6_scale_high [2][2];
  logic signed [19:0] e7_scale_low [2][2];
  logic signed [18:0] e7_scale_high [2][2];
  logic signed [13:0] e7_scaled_i;
  logic signed [13:0] e7_scaled_q;
  logic signed [13:0] e8_scaled_i;
  logic signed [13:0] e8_scaled_q;
  logic signed [15:0] replica_partial_i;
  logic signed [15:0] replica_partial_q;

  // Correlation path
  logic signed [11:0] residual_held_i;
  logic signed [11:0] residual_held_q;
  logic signed [17:0] e17_derotate_low [2][2];
  logic signed [16:0] e17_derotate_high [2][2];
  logic signed [17:0] e18_derotate_low [2][2];
  logic signed [16:0] e18_derotate_high [2][2];
  logic signed [12:0] e18_derotated_i;
  logic signed [12:0] e18_derotated_q;
  logic signed [12:0] e19_derotated_i;
  logic signed [12:0] e19_derotated_q;
  logic signed [19:0] e19_product_low [3][2][2];
  logic signed [18:0] e19_product_high [3][2][2];
  logic signed [19:0] e20_product_low [3][2][2];
  logic signed [18:0] e20_product_high [3][2][2];
  logic signed [19:0] e20_pair_high [6];
  logic signed [20:0] e20_pair_low [6];
  logic signed [19:0] e21_pair_high [6];
  logic signed [20:0] e21_pair_low [6];
  logic signed [21:0] e21_term [6];
  logic signed [21:0] e22_term [6];
  tag_t        e20_tag;
  tag_t        e21_tag;
  tag_t        e22_tag;
  tag_t        e23_tag;
  logic [29:0] accumulator [4][6];

  // Loop step
  logic [29:0] snapshot_prompt_i [4];
  logic [29:0] snapshot_prompt_q [4];
  logic [30:0] snapshot_difference_i [4];
  logic [30:0] snapshot_difference_q [4];
  logic [3:0]  loop_ran;
  logic        loop_active;
  logic [1:0]  loop_finger;
  logic [2:0]  loop_step;
  logic signed [11:0] loop_gain_i;
  logic signed [11:0] loop_gain_q;
  logic signed [29:0] loop_prompt_i;
  logic signed [29:0] loop_prompt_q;
  logic signed [30:0] loop_difference_i;
  logic signed [30:0] loop_difference_q;
  logic signed [30:0] multiply_a;
  logic signed [11:0] multiply_b;
  logic signed [35:0] multiply_part [3];
  logic signed [42:0] multiply_product;
  logic signed [43:0] error_pll;
  logic signed [43:0] error_dll;
  logic        loop_write;
  logic [15:0] step_code;
  logic [15:0] step_rate;
  logic [31:0] step_theta;
  logic [31:0] step_freq;
  logic [24:0] step_gain_i;
  logic [24:0] step_gain_q;

  // Tables
  logic [5:0]  early_address;
  logic [5:0]  prompt_address;
  logic [5:0]  late_address;
  logic [2:0]  table_enable;
  logic [2:0]  table_bus;
  logic [2:0]  table_write;
  logic [63:0] table_write_data;
  logic [63:0] table_write_mask;
  logic [63:0] early_read;
  logic [63:0] prompt_read;
  logic [63:0] late_read;

  // Register access
  bus_state_t  bus_state;
  bus_state_t  bus_next;
  logic [13:0] held_address;
  logic        held_write;
  logic [31:0] held_wdata;
  logic        held_table;
  logic [1:0]  held_table_index;
  logic [1:0]  held_finger;
  logic [2:0]  held_register;
  logic [31:0] finger_rdata;
  logic [31:0] register_word [4];
  logic [31:0] selected_word [4];
  logic        selected_error;
  logic        finger_error;
  logic        tables_free;
  logic        table_accept;

  // Follow the phase counter
  // The slot is loaded in paused cycles too, so it equals the phase in the
  // first counted cycle wherever the counter rests.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else if (advance) begin
      slot <= phase + 2'd1;
    end else begin
      slot <= phase;
    end
  end

  // Copy the enables at each window start
  // The start code phase is taken at the copy, with M - D kept ready in a
  // register so that only one adder lies between the copy and the code.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_window_symbol <= 17'd0;
      ran <= 4'd0;
      start_flag <= 4'd0;
      restart_pending <= 4'd0;
      for (int f = 0; f < 4; f++) begin
        start_code[f] <= 28'd0;
      end
    end else begin
      if (engine_sample[23:7] == SYMBOL_LAST) begin
        next_window_symbol <= 17'd0;
      end else begin
        next_window_symbol <= engine_sample[23:7] + 17'd1;
      end
      for (int f = 0; f < 4; f++) begin
        restart_pending[f] <= (commit && commit_restart[f]) || (restart_pending[f] && !copy_instant);
      end
      if (copy_instant) begin
        // Mark the fingers that have run, since their state arrays are only
        // clocked while samples advance and are shown to the bus after that.
        ran <= ran | (enable_active & (~run_copy | restart_pending));
        start_flag <= enable_active & (~run_copy | restart_pending);
        for (int f = 0; f < 4; f++) begin
          if ({next_window_symbol, 11'd0} >= delay_active[f]) begin
            start_code[f] <= {next_window_symbol, 11'd0} - delay_active[f];
          end else begin
            start_code[f] <= {next_window_symbol, 11'd0} + delay_complement[f];
          end
        end
      end
    end
  end

  // Copy the enables for the table port
  // The table port decides on this copy, so a core reset clears it at a
  // clock edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_copy <= 4'd0;
    end else if (copy_instant) begin
      run_copy <= enable_active;
    end
  end

  // Copy the shared settings at each window start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_code_copy <= 32'd0;
      mu_copy <= 5'd0;
      dll_p_copy <= 5'd0;
      dll_i_copy <= 5'd0;
      pll_p_copy <= 5'd0;
      pll_i_copy <= 5'd0;
      gain_on_copy <= 1'b0;
      pll_on_copy <= 1'b0;
      dll_on_copy <= 1'b0;
    end else if (copy_instant) begin
      own_code_copy <= own_code;
      mu_copy <= mu;
      dll_p_copy <= dll_p;
      dll_i_copy <= dll_i;
      pll_p_copy <= pll_p;
      pll_i_copy <= pll_i;
      gain_on_copy <= gain_on;
      pll_on_copy <= pll_on;
      dll_on_copy <= dll_on;
    end
  end

  // Track the first sample of each window in E0
  // After a start E0 meets sample 1 first, so a window whose sample 0 never
  // reached E0 starts its fingers at sample 1, one step on. The start
  // window lasts from the copy until E0 has taken slot 3 of the window's
  // first sample, the last read of the start values.
  assign e0_window_start = engine_sample[6:0] == 7'd0;
  assign e0_late_window = (engine_sample[6:0] == 7'd1) && !window_opened;
  assign e0_window_first = e0_window_start || e0_late_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_opened <= 1'b0;
      start_window <= 1'b0;
    end else begin
      if (copy_instant) begin
        window_opened <= 1'b0;
      end else if (advance && e0_window_start) begin
        window_opened <= 1'b1;
      end
      if (copy_instant) begin
        start_window <= 1'b1;
      end else if (advance && (slot == 2'd3)) begin
        start_window <= 1'b0;
      end
    end
  end

  // E0: read the state, add the pending step, advance code and carrier
  assign e0_run = run_copy[slot];
  assign e0_start = e0_window_first && start_flag[slot];
  assign e0_late_start = e0_start && !e0_window_start;
  assign e0_update = (engine_sample[6:0] == 7'd64) && pending_valid[slot];

  always_comb begin
    logic signed [17:0] code_step;
    logic signed [16:0] rate_sum;
    logic signed [25:0] gain_i_sum;
    logic signed [25:0] gain_q_sum;
    logic [16:0]        start_step;
    logic [18:0]        start_sum;
    logic [17:0]        start_low;
    logic               start_carry;
    code_step = 18'sd65536 + 18'(signed'(rate_state[slot]));
    rate_sum = 17'(signed'(rate_state[slot]));
    gain_i_sum = 26'(signed'(gain_i_state[slot]));
    gain_q_sum = 26'(signed'(gain_q_state[slot]));
    e0_theta = nco_state[slot] + freq_state[slot];
    e0_freq = freq_state[slot];
    e0_theta_step = 32'd0;
    e0_freq_step = 32'd0;
    if (e0_update) begin
      code_step = code_step + 18'(signed'(pending_code[slot]));
      rate_sum = rate_sum + 17'(signed'(pending_rate[slot]));
      gain_i_sum = gain_i_sum + 26'(signed'(pending_gain_i[slot]));
      gain_q_sum = gain_q_sum + 26'(signed'(pending_gain_q[slot]));
      e0_theta_step = pending_theta[slot];
      e0_freq_step = pending_freq[slot];
    end
    e0_code_sum = {1'b0, code_state[slot][17:0]} + {2'b00, code_step[16:0]};
    e0_code_low = e0_code_sum[17:0];
    e0_carry = e0_code_sum[18];
    e0_code_high = code_state[slot][39:18];
    e0_rate = saturate_16(45'(rate_sum));
    e0_gain_i = saturate_24(gain_i_sum);
    e0_gain_q = saturate_24(gain_q_sum);
    e0_warm = warm_state[slot] + {5'd0, !warm_state[slot][5]};

    // Step a start at sample 1 once, with E1 adding the frequency
    // The start values are chosen apart, so that the state path meets one
    // multiplexer as before.
    start_step = 17'd65536 + 17'(signed'(rate_active[slot]));
    start_sum = {1'b0, start_code[slot][5:0], 12'd0} + {2'b00, start_step};
    start_low = e0_late_start ? start_sum[17:0] : {start_code[slot][5:0], 12'd0};
    start_carry = e0_late_start && start_sum[18];

    if (e0_start) begin
      e0_code_low = start_low;
      e0_carry = start_carry;
      e0_code_high = start_code[slot][27:6];
      e0_theta = phase_active[slot];
      e0_freq = freq_active[slot];
      e0_theta_step = e0_late_start ? freq_active[slot] : 32'd0;
      e0_rate = rate_active[slot];
      e0_gain_i = {gain_active[slot][15:0], 8'd0};
      e0_gain_q = {gain_active[slot][31:16], 8'd0};
      e0_warm = {5'd0, e0_late_start};
    end
  end

  assign e0_live = e0_run && e0_warm[5];

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_slot <= 2'd0;
      e1_start <= 1'b0;
      e1_first <= 1'b0;
      e1_last <= 1'b0;
      e1_code_low <= 18'd0;
      e1_code_high <= 22'd0;
      e1_carry <= 1'b0;
      e1_theta <= 32'd0;
      e1_freq <= 32'd0;
      e1_theta_step <= 32'd0;
      e1_freq_step <= 32'd0;
      e1_rate <= 16'd0;
      e1_gain_i <= 24'd0;
      e1_gain_q <= 24'd0;
      e1_warm <= 6'd0;
    end else begin
      e1_slot <= slot;
      e1_start <= e0_start;
      e1_first <= e0_window_first;
      e1_last <= engine_sample[6:0] == 7'd127;
      e1_code_low <= e0_code_low;
      e1_code_high <= e0_code_high;
      e1_carry <= e0_carry;
      e1_theta <= e0_theta;
      e1_freq <= e0_freq;
      e1_theta_step <= e0_theta_step;
      e1_freq_step <= e0_freq_step;
      e1_rate <= e0_rate;
      e1_gain_i <= e0_gain_i;
      e1_gain_q <= e0_gain_q;
      e1_warm <= e0_warm;
    end
  end

  // Run flags of E1 and E2
  // The table port and the table enables read them, so a core reset clears
  // them at a clock edge.
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      e1_run <= 1'b0;
      e1_live <= 1'b0;
      e2_run <= 1'b0;
    end else begin
      e1_run <= e0_run;
      e1_live <= e0_live;
      e2_run <= e1_run;
    end
  end

  // E1: carry into the chip count and wrap at the end of the delay line
  always_comb begin
    e1_code_high_next = e1_code_high;
    if (e1_carry) begin
      if (e1_code_high == CODE_HIGH_LAST) begin
        e1_code_high_next = 22'd0;
      end else begin
        e1_code_high_next = e1_code_high + 22'd1;
      end
    end
    e1_advanced = e1_carry && (e1_code_high[4:0] == 5'h1f);
    e1_symbol = e1_code_high_next[21:5];
    if (e1_symbol == SYMBOL_LAST) begin
      e1_symbol_next = 17'd0;
    end else begin
      e1_symbol_next = e1_symbol + 17'd1;
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_slot <= 2'd0;
      e2_start <= 1'b0;
      e2_live <= 1'b0;
      e2_first <= 1'b0;
      e2_last <= 1'b0;
      e2_code <= 40'd0;
      e2_symbol_next <= 17'd0;
      e2_advanced <= 1'b0;
      e2_theta <= 32'd0;
      e2_freq <= 32'd0;
      e2_rate <= 16'd0;
      e2_gain_i <= 24'd0;
      e2_gain_q <= 24'd0;
      e2_warm <= 6'd0;
    end else begin
      e2_slot <= e1_slot;
      e2_start <= e1_start;
      e2_live <= e1_live;
      e2_first <= e1_first;
      e2_last <= e1_last;
      e2_code <= {e1_code_high_next, e1_code_low};
      e2_symbol_next <= e1_symbol_next;
      e2_advanced <= e1_advanced;
      e2_theta <= e1_theta + e1_theta_step;
      e2_freq <= e1_freq + e1_freq_step;
      e2_rate <= e1_rate;
      e2_gain_i <= e1_gain_i;
      e2_gain_q <= e1_gain_q;
      e2_warm <= e1_warm;
    end
  end

  // E2: write the state back
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      state_write[f] = e2_run && (e2_slot == 2'(f));
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < 4; f++) begin
        code_state[f] <= 40'd0;
        rate_state[f] <= 16'd0;
        nco_state[f] <= 32'd0;
        freq_state[f] <= 32'd0;
        gain_i_state[f] <= 24'd0;
        gain_q_state[f] <= 24'd0;
        warm_state[f] <= 6'd0;
      end
    end else begin
      for (int f = 0; f < 4; f++) begin
        if (state_write[f]) begin
          code_state[f] <= e2_code;
          rate_state[f] <= e2_rate;
          nco_state[f] <= e2_theta;
          freq_state[f] <= e2_freq;
          gain_i_state[f] <= e2_gain_i;
          gain_q_state[f] <= e2_gain_q;
          warm_state[f] <= e2_warm;
        end
      end
    end
  end

  // E2: own code of the window
  // It changes as the window's first sample enters E2, so the last samples
  // of the window before still meet the old code here.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      own_code_window <= 32'd0;
    end else if (e1_first) begin
      own_code_window <= own_code_copy;
    end
  end

  // E2: window of eight chips from the two buffered symbols
  assign e2_symbol = e2_code[39:23];

  always_comb begin
    logic [5:0] chip;
    logic [1:0] bits;
    for (int t = 0; t < 8; t++) begin
      chip = {1'b0, e2_code[22:18]} + 6'(t);
      bits = buffer_data[e2_slot][chip[5] ^ e2_code[23]];
      e2_negate_i[t] = bits[0] ^ own_code_window[chip[4:0]];
      e2_negate_q[t] = bits[1] ^ own_code_window[chip[4:0]];
    end
  end

  pcc_nco_table u_nco_table (
    .index  (e2_theta[31:24]),
    .cosine (e2_cosine),
    .sine   (e2_sine)
  );

  logic       fetch_answered;
  logic       fetch_keep;
  logic [1:0] valid_next;
  logic       fetch_still_waiting;
  logic       post_current;
  logic       post_next;

  // E2: refill the symbol buffer of the finger in the stage
  // A fetch cannot be withdrawn, so an answer that arrives after a restart or
  // after its symbol has passed is dropped unless it is still s or s + 1.
  always_comb begin
    fetch_answered = fetch_wait[e2_slot] && (fetch_toggle[e2_slot] == fetch_done[e2_slot]);
    fetch_keep = fetch_answered && ((fetch_symbol[e2_slot] == e2_symbol) || (fetch_symbol[e2_slot] == e2_symbol_next));
    valid_next = buffer_valid[e2_slot];
    if (e2_start) begin
      valid_next = 2'd0;
    end
    if (e2_advanced) begin
      valid_next[!e2_symbol[0]] = 1'b0;
    end
    if (fetch_keep) begin
      valid_next[fetch_symbol[e2_slot][0]] = 1'b1;
    end
    fetch_still_waiting = fetch_wait[e2_slot] && !fetch_answered;
    post_current = !fetch_still_waiting && !valid_next[e2_symbol[0]];
    post_next = !fetch_still_waiting && !post_current && !valid_next[e2_symbol_next[0]];
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_wait <= 4'd0;
      fetch_toggle <= 4'd0;
      for (int f = 0; f < 4; f++) begin
        fetch_symbol[f] <= 17'd0;
        buffer_valid[f] <= 2'd0;
        buffer_data[f][0] <= 2'd0;
        buffer_data[f][1] <= 2'd0;
      end
    end else if (e2_run) begin
      if (fetch_keep) begin
        buffer_data[e2_slot][fetch_symbol[e2_slot][0]] <= fetch_data[e2_slot];
      end
      if (post_current) begin
        fetch_symbol[e2_slot] <= e2_symbol;
        fetch_toggle[e2_slot] <= !fetch_toggle[e2_slot];
      end else if (post_next) begin
        fetch_symbol[e2_slot] <= e2_symbol_next;
        fetch_toggle[e2_slot] <= !fetch_toggle[e2_slot];
      end
      fetch_wait[e2_slot] <= fetch_still_waiting || post_current || post_next;
      buffer_valid[e2_slot] <= valid_next;
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      e3_slot <= 2'd0;
      e3_run <= 1'b0;
      e3_live <= 1'b0;
      e3_first <= 1'b0;
      e3_last <= 1'b0;
      for (int t = 0; t < 3; t++) begin
        e3_negate_i[t] <= 8'd0;
        e3_negate_q[t] <= 8'd0;
        e3_count_i[t] <= 4'd0;
        e3_count_q[t] <= 4'd0;
      end
      e3_cosine <= 10'd0;
      e3_sine <= 10'd0;
      e3_gain_i <= 12'd0;
      e3_gain_q <= 12'd0;
    end else begin
      e3_slot <= e2_slot;
      e3_run <= e2_run;
      e3_live <= e2_live;
      e3_first <= e2_first;
      e3_last <= e2_last;
      for (int t = 0; t < 3; t++) begin
        e3_negate_i[t] <= e2_negate_i;
        e3_negate_q[t] <= e2_negate_q;
        e3_count_i[t] <= ones(e2_negate_i);
        e3_count_q[t] <= ones(e2_negate_q);
      end
      e3_cosine <= e2_cosine;
      e3_sine <= e2_sine;
      e3_gain_i <= e2_gain_i[23:12];
      e3_gain_q <= e2_gain_q[23:12];
    end
  end

  // E3: shape the chips with the three tables
  // Each table has its own copy of the chip signs, so that its adder trees
  // can sit at its read register and only the sums cross the band.
  always_comb begin
    shape_fresh[0] = shape(early_word, e3_negate_i[0], e3_count_i[0]);
    shape_fresh[1] = shape(early_word, e3_negate_q[0], e3_count_q[0]);
    shape_fresh[2] = shape(prompt_word, e3_negate_i[1], e3_count_i[1]);
    shape_fresh[3] = shape(prompt_word, e3_negate_q[1], e3_count_q[1]);
    shape_fresh[4] = shape(late_word, e3_negate_i[2], e3_count_i[2]);
    shape_fresh[5] = shape(late_word, e3_negate_q[2], e3_count_q[2]);
  end

  // Keep the sums of the first E3 cycle
  // The read registers load every cycle, and the read of the next finger
  // lands in them one cycle into E3, so a paused E3 takes the kept sums.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_fresh <= 1'b0;
      for (int k = 0; k < 6; k++) begin
        shape_held[k] <= 12'd0;
      end
    end else begin
      read_fresh <= advance;
      if (read_fresh) begin
        shape_held <= shape_fresh;
      end
    end
  end

  always_comb begin
    e3_entry.slot = e3_slot;
    e3_entry.run = e3_run;
    e3_entry.first = e3_first;
    e3_entry.last = e3_last;
    e3_entry.cosine = e3_cosine;
    e3_entry.sine = e3_sine;
    e3_entry.early_i = 12'd0;
    e3_entry.early_q = 12'd0;
    e3_entry.prompt_i = 12'd0;
    e3_entry.prompt_q = 12'd0;
    e3_entry.late_i = 12'd0;
    e3_entry.late_q = 12'd0;
    if (e3_live && read_fresh) begin
      e3_entry.early_i = shape_fresh[0];
      e3_entry.early_q = shape_fresh[1];
      e3_entry.prompt_i = shape_fresh[2];
      e3_entry.prompt_q = shape_fresh[3];
      e3_entry.late_i = shape_fresh[4];
      e3_entry.late_q = shape_fresh[5];
    end else if (e3_live) begin
      e3_entry.early_i = shape_held[0];
      e3_entry.early_q = shape_held[1];
      e3_entry.prompt_i = shape_held[2];
      e3_entry.prompt_q = shape_held[3];
      e3_entry.late_i = shape_held[4];
      e3_entry.late_q = shape_held[5];
    end
  end

  // Queue the replicas and carrier values until the residual returns
  // The residual of a sample is held from 17 cycles after the sample's E0,
  // so X is needed at E19 and the carrier at E17.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = QUEUE_FIRST; k <= QUEUE_LAST; k++) begin
        queue[k] <= '0;
      end
    end else begin
      queue[QUEUE_FIRST] <= e3_entry;
      for (int k = QUEUE_FIRST + 1; k <= QUEUE_LAST; k++) begin
        queue[k] <= queue[k-1];
      end
    end
  end

  // E4: rotate P by the carrier, one partial product per register
  always_comb begin
    logic signed [11:0] prompt [2];
    logic signed [5:0]  low [2];
    logic signed [4:0]  high [2];
    prompt[0] = queue[4].prompt_i;
    prompt[1] = queue[4].prompt_q;
    low[0] = {1'b0, queue[4].cosine[4:0]};
    high[0] = queue[4].cosine[9:5];
    low[1] = {1'b0, queue[4].sine[4:0]};
    high[1] = queue[4].sine[9:5];
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 2; c++) begin
        e4_rotate_low[p][c] = prompt[p] * low[c];
        e4_rotate_high[p][c] = prompt[p] * high[c];
      end
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      e4_gain_i <= 12'sd0;
      e4_gain_q <= 12'sd0;
      e5_gain_i <= 12'sd0;
      e5_gain_q <= 12'sd0;
      for (int p = 0; p < 2; p++) begin
        for (int c = 0; c < 2; c++) begin
          e5_rotate_low[p][c] <= 18'sd0;
          e5_rotate_high[p][c] <= 17'sd0;
        end
      end
    end else begin
      e4_gain_i <= e3_gain_i;
      e4_gain_q <= e3_gain_q;
      e5_gain_i <= e4_gain_i;
      e5_gain_q <= e4_gain_q;
      e5_rotate_low <= e4_rotate_low;
      e5_rotate_high <= e4_rotate_high;
    end
  end

  // E5: add the rotation products
  always_comb begin
    logic signed [23:0] full_i;
    logic signed [23:0] full_q;
    full_i = (24'(e5_rotate_high[0][0]) <<< 5) - (24'(e5_rotate_high[1][1]) <<< 5) + 24'(e5_rotate_low[0][0]) - 24'(e5_rotate_low[1][1]);
    full_q = (24'(e5_rotate_high[0][1]) <<< 5) + (24'(e5_rotate_high[1][0]) <<< 5) + 24'(e5_rotate_low[0][1]) + 24'(e5_rotate_low[1][0]);
    e5_rotated_i = 13'(full_i >>> 9);
    e5_rotated_q = 13'(full_q >>> 9);
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      e6_rotated_i <= 13'sd0;
      e6_rotated_q <= 13'sd0;
      e6_gain_i <= 12'sd0;
      e6_gain_q <= 12'sd0;
    end else begin
      e6_rotated_i <= e5_rotated_i;
      e6_rotated_q <= e5_rotated_q;
      e6_gain_i <= e5_gain_i;
      e6_gain_q <= e5_gain_q;
    end
  end

  // E6: scale by the gain, one partial product per register
  always_comb begin
    logic signed [12:0] rotated [2];
    logic signed [6:0]  low [2];
    logic signed [5:0]  high [2];
    rotated[0] = e6_rotated_i;
    rotated[1] = e6_rotated_q;
    low[0] = {1'b0, e6_gain_i[5:0]};
    high[0] = e6_gain_i[11:6];
    low[1] = {1'b0, e6_gain_q[5:0]};
    high[1] = e6_gain_q[11:6];
    for (int r = 0; r < 2; r++) begin
      for (int g = 0; g < 2; g++) begin
        e6_scale_low[r][g] = rotated[r] * low[g];
        e6_scale_high[r][g] = rotated[r] * high[g];
      end
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 2; r++) begin
        for (int g = 0; g < 2; g++) begin
          e7_scale_low[r][g] <= 20'sd0;
          e7_scale_high[r][g] <= 19'sd0;
        end
      end
    end else begin
      e7_scale_low <= e6_scale_low;
      e7_scale_high <= e6_scale_high;
    end
  end

  // E7: add the gain products
  always_comb begin
    logic signed [27:0] full_i;
    logic signed [27:0] full_q;
    full_i = (28'(e7_scale_high[0][0]) <<< 6) - (28'(e7_scale_high[1][1]) <<< 6) + 28'(e7_scale_low[0][0]) - 28'(e7_scale_low[1][1]);
    full_q = (28'(e7_scale_high[0][1]) <<< 6) + (28'(e7_scale_high[1][0]) <<< 6) + 28'(e7_scale_low[0][1]) + 28'(e7_scale_low[1][0]);
    e7_scaled_i = 14'(full_i >>> 10);
    e7_scaled_q = 14'(full_q >>> 10);
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      e8_scaled_i <= 14'sd0;
      e8_scaled_q <= 14'sd0;
    end else begin
      e8_scaled_i <= e7_scaled_i;
      e8_scaled_q <= e7_scaled_q;
    end
  end

  // E8: add the four fingers of the sample
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      replica_partial_i <= 16'sd0;
      replica_partial_q <= 16'sd0;
      replica_i <= 16'd0;
      replica_q <= 16'd0;
    end else begin
      if (queue[8].slot == 2'd0) begin
        replica_partial_i <= 16'(e8_scaled_i);
        replica_partial_q <= 16'(e8_scaled_q);
      end else begin
        replica_partial_i <= replica_partial_i + 16'(e8_scaled_i);
        replica_partial_q <= replica_partial_q + 16'(e8_scaled_q);
      end
      if (queue[8].slot == 2'd3) begin
        replica_i <= replica_partial_i + 16'(e8_scaled_i);
        replica_q <= replica_partial_q + 16'(e8_scaled_q);
      end
    end
  end

  // Hold the residual from the end of phase 0
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_held_i <= 12'sd0;
      residual_held_q <= 12'sd0;
    end else if (phase == 2'd0) begin
      residual_held_i <= residual_i;
      residual_held_q <= residual_q;
    end
  end

  // E17: de-rotate the residual, one partial product per register
  always_comb begin
    logic signed [11:0] residual [2];
    logic signed [5:0]  low [2];
    logic signed [4:0]  high [2];
    residual[0] = residual_held_i;
    residual[1] = residual_held_q;
    low[0] = {1'b0, queue[17].cosine[4:0]};
    high[0] = queue[17].cosine[9:5];
    low[1] = {1'b0, queue[17].sine[4:0]};
    high[1] = queue[17].sine[9:5];
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 2; c++) begin
        e17_derotate_low[r][c] = residual[r] * low[c];
        e17_derotate_high[r][c] = residual[r] * high[c];
      end
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 2; r++) begin
        for (int c = 0; c < 2; c++) begin
          e18_derotate_low[r][c] <= 18'sd0;
          e18_derotate_high[r][c] <= 17'sd0;
        end
      end
    end else begin
      e18_derotate_low <= e17_derotate_low;
      e18_derotate_high <= e17_derotate_high;
    end
  end

  // E18: add the de-rotation products
  always_comb begin
    logic signed [24:0] full_i;
    logic signed [24:0] full_q;
    full_i = (25'(e18_derotate_high[0][0]) <<< 5) + (25'(e18_derotate_high[1][1]) <<< 5) + 25'(e18_derotate_low[0][0]) + 25'(e18_derotate_low[1][1]);
    full_q = (25'(e18_derotate_high[1][0]) <<< 5) - (25'(e18_derotate_high[0][1]) <<< 5) + 25'(e18_derotate_low[1][0]) - 25'(e18_derotate_low[0][1]);
    e18_derotated_i = 13'(full_i >>> 9);
    e18_derotated_q = 13'(full_q >>> 9);
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      e19_derotated_i <= 13'sd0;
      e19_derotated_q <= 13'sd0;
    end else begin
      e19_derotated_i <= e18_derotated_i;
      e19_derotated_q <= e18_derotated_q;
    end
  end

  // E19: correlate with the conjugate of E, P and L, one partial product per register
  always_comb begin
    logic signed [11:0] replica [3][2];
    logic signed [12:0] derotated [2];
    logic signed [6:0]  low;
    logic signed [5:0]  high;
    replica[0][0] = queue[19].early_i;
    replica[0][1] = queue[19].early_q;
    replica[1][0] = queue[19].prompt_i;
    replica[1][1] = queue[19].prompt_q;
    replica[2][0] = queue[19].late_i;
    replica[2][1] = queue[19].late_q;
    derotated[0] = e19_derotated_i;
    derotated[1] = e19_derotated_q;
    for (int x = 0; x < 3; x++) begin
      for (int c = 0; c < 2; c++) begin
        low = {1'b0, replica[x][c][5:0]};
        high = replica[x][c][11:6];
        for (int z = 0; z < 2; z++) begin
          e19_product_low[x][z][c] = derotated[z] * low;
          e19_product_high[x][z][c] = derotated[z] * high;
        end
      end
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      e20_tag <= '0;
      for (int x = 0; x < 3; x++) begin
        for (int z = 0; z < 2; z++) begin
          for (int c = 0; c < 2; c++) begin
            e20_product_low[x][z][c] <= 20'sd0;
            e20_product_high[x][z][c] <= 19'sd0;
          end
        end
      end
    end else begin
      e20_tag <= '{slot: queue[19].slot, run: queue[19].run, first: queue[19].first, last: queue[19].last};
      e20_product_low <= e19_product_low;
      e20_product_high <= e19_product_high;
    end
  end

  // E20: add the high and the low correlation products in pairs
  always_comb begin
    for (int x = 0; x < 3; x++) begin
      e20_pair_high[2*x] = 20'(e20_product_high[x][0][0]) + 20'(e20_product_high[x][1][1]);
      e20_pair_low[2*x] = 21'(e20_product_low[x][0][0]) + 21'(e20_product_low[x][1][1]);
      e20_pair_high[2*x+1] = 20'(e20_product_high[x][1][0]) - 20'(e20_product_high[x][0][1]);
      e20_pair_low[2*x+1] = 21'(e20_product_low[x][1][0]) - 21'(e20_product_low[x][0][1]);
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      e21_tag <= '0;
      for (int k = 0; k < 6; k++) begin
        e21_pair_high[k] <= 20'sd0;
        e21_pair_low[k] <= 21'sd0;
      end
    end else begin
      e21_tag <= e20_tag;
      e21_pair_high <= e20_pair_high;
      e21_pair_low <= e20_pair_low;
    end
  end

  // E21: join the pairs and drop four fraction bits
  always_comb begin
    logic signed [27:0] full;
    for (int k = 0; k < 6; k++) begin
      full = (28'(e21_pair_high[k]) <<< 6) + 28'(e21_pair_low[k]);
      e21_term[k] = 22'(full >>> 4);
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      e22_tag <= '0;
      for (int k = 0; k < 6; k++) begin
        e22_term[k] <= 22'sd0;
      end
    end else begin
      e22_tag <= e21_tag;
      e22_term <= e21_term;
    end
  end

  // E22: accumulate, restarting at the first sample of each window
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      e23_tag <= '0;
      for (int f = 0; f < 4; f++) begin
        for (int k = 0; k < 6; k++) begin
          accumulator[f][k] <= 30'd0;
        end
      end
    end else begin
      e23_tag <= e22_tag;
      for (int k = 0; k < 6; k++) begin
        if (e22_tag.first) begin
          accumulator[e22_tag.slot][k] <= 30'(e22_term[k]);
        end else begin
          accumulator[e22_tag.slot][k] <= accumulator[e22_tag.slot][k] + 30'(e22_term[k]);
        end
      end
    end
  end

  // E23: keep the window's sums for the loop step
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_ran <= 4'd0;
      for (int f = 0; f < 4; f++) begin
        snapshot_prompt_i[f] <= 30'd0;
        snapshot_prompt_q[f] <= 30'd0;
        snapshot_difference_i[f] <= 31'd0;
        snapshot_difference_q[f] <= 31'd0;
      end
    end else begin
      if (e23_tag.last && e23_tag.run) begin
        snapshot_prompt_i[e23_tag.slot] <= accumulator[e23_tag.slot][2];
        snapshot_prompt_q[e23_tag.slot] <= accumulator[e23_tag.slot][3];
        snapshot_difference_i[e23_tag.slot] <= 31'(signed'(accumulator[e23_tag.slot][0])) - 31'(signed'(accumulator[e23_tag.slot][4]));
        snapshot_difference_q[e23_tag.slot] <= 31'(signed'(accumulator[e23_tag.slot][1])) - 31'(signed'(accumulator[e23_tag.slot][5]));
        loop_ran[e23_tag.slot] <= 1'b1;
      end else if (loop_write) begin
        loop_ran[loop_finger] <= 1'b0;
      end
    end
  end

  // Loop step: one multiplier for the four fingers in turn
  always_comb begin
    multiply_a = 31'sd0;
    multiply_b = 12'sd0;
    case (loop_step)
      3'd1: begin
        multiply_a = 31'(loop_prompt_q);
        multiply_b = loop_gain_i;
      end
      3'd2: begin
        multiply_a = 31'(loop_prompt_i);
        multiply_b = loop_gain_q;
      end
      3'd3: begin
        multiply_a = loop_difference_i;
        multiply_b = loop_gain_i;
      end
      3'd4: begin
        multiply_a = loop_difference_q;
        multiply_b = loop_gain_q;
      end
      default: begin
        multiply_a = 31'sd0;
        multiply_b = 12'sd0;
      end
    endcase
  end

  assign loop_write = loop_active && (loop_step == 3'd7);

  // Loop step: shift and limit the increments
  always_comb begin
    logic signed [43:0] shifted_theta;
    logic signed [43:0] shifted_freq;
    logic signed [43:0] shifted_code;
    logic signed [43:0] shifted_rate;
    logic signed [29:0] shifted_gain_i;
    logic signed [29:0] shifted_gain_q;
    shifted_theta = error_pll >>> pll_p_copy;
    shifted_freq = error_pll >>> pll_i_copy;
    shifted_code = error_dll >>> dll_p_copy;
    shifted_rate = error_dll >>> dll_i_copy;
    shifted_gain_i = signed'(snapshot_prompt_i[loop_finger]) >>> mu_copy;
    shifted_gain_q = signed'(snapshot_prompt_q[loop_finger]) >>> mu_copy;
    step_theta = pll_on_copy ? shifted_theta[31:0] : 32'd0;
    step_freq = pll_on_copy ? shifted_freq[31:0] : 32'd0;
    step_code = dll_on_copy ? saturate_16(45'(shifted_code)) : 16'd0;
    step_rate = dll_on_copy ? saturate_16(45'(shifted_rate)) : 16'd0;
    step_gain_i = gain_on_copy ? saturate_25(shifted_gain_i) : 25'd0;
    step_gain_q = gain_on_copy ? saturate_25(shifted_gain_q) : 25'd0;
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_active <= 1'b0;
      loop_finger <= 2'd0;
      loop_step <= 3'd0;
      loop_gain_i <= 12'sd0;
      loop_gain_q <= 12'sd0;
      loop_prompt_i <= 30'sd0;
      loop_prompt_q <= 30'sd0;
      loop_difference_i <= 31'sd0;
      loop_difference_q <= 31'sd0;
      for (int d = 0; d < 3; d++) begin
        multiply_part[d] <= 36'sd0;
      end
      multiply_product <= 43'sd0;
      error_pll <= 44'sd0;
      error_dll <= 44'sd0;
    end else begin
      multiply_part[0] <= multiply_a * signed'({1'b0, multiply_b[3:0]});
      multiply_part[1] <= multiply_a * signed'({1'b0, multiply_b[7:4]});
      multiply_part[2] <= multiply_a * signed'(multiply_b[11:8]);
      multiply_product <= (43'(multiply_part[2]) <<< 8) + (43'(multiply_part[1]) <<< 4) + 43'(multiply_part[0]);
      if (e23_tag.last && (e23_tag.slot == 2'd3)) begin
        loop_active <= 1'b1;
        loop_finger <= 2'd0;
        loop_step <= 3'd0;
      end else if (loop_active) begin
        if (loop_step == 3'd7) begin
          loop_step <= 3'd0;
          loop_finger <= loop_finger + 2'd1;
          loop_active <= loop_finger != 2'd3;
        end else begin
          loop_step <= loop_step + 3'd1;
        end
      end
      if (loop_step == 3'd0) begin
        loop_gain_i <= gain_i_state[loop_finger][23:12];
        loop_gain_q <= gain_q_state[loop_finger][23:12];
        loop_prompt_i <= snapshot_prompt_i[loop_finger];
        loop_prompt_q <= snapshot_prompt_q[loop_finger];
        loop_difference_i <= snapshot_difference_i[loop_finger];
        loop_difference_q <= snapshot_difference_q[loop_finger];
      end
      case (loop_step)
        3'd3: error_pll <= 44'(multiply_product);
        3'd4: error_pll <= error_pll - 44'(multiply_product);
        3'd5: error_dll <= 44'(multiply_product);
        3'd6: error_dll <= error_dll + 44'(multiply_product);
        default: error_dll <= error_dll;
      endcase
    end
  end

  // Post the increments of a finger that keeps running
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 4'd0;
      for (int f = 0; f < 4; f++) begin
        pending_code[f] <= 16'd0;
        pending_rate[f] <= 16'd0;
        pending_theta[f] <= 32'd0;
        pending_freq[f] <= 32'd0;
        pending_gain_i[f] <= 25'd0;
        pending_gain_q[f] <= 25'd0;
      end
    end else begin
      if (e0_run && (e0_update || e0_start)) begin
        pending_valid[slot] <= 1'b0;
      end
      if (loop_write && loop_ran[loop_finger] && run_copy[loop_finger] && !start_flag[loop_finger]) begin
        pending_valid[loop_finger] <= 1'b1;
        pending_code[loop_finger] <= step_code;
        pending_rate[loop_finger] <= step_rate;
        pending_theta[loop_finger] <= step_theta;
        pending_freq[loop_finger] <= step_freq;
        pending_gain_i[loop_finger] <= step_gain_i;
        pending_gain_q[loop_finger] <= step_gain_q;
      end
    end
  end

  // Table port: register access or the finger in E0
  // An access is taken only while the engine's copy of its enables is clear
  // and E1 and E2 hold no running finger, and never at a copy, because the
  // next cycle may start a finger in E0. The tables run on the ungated clock
  // with their enable low in paused cycles, which holds the read data, and
  // an accepted access still goes through.
  assign tables_free = !e1_run && !e2_run && !copy_instant;
  assign table_accept = (bus_state == BUS_DECODE) && held_table && (run_copy == 4'd0) && tables_free;

  // Drive the tables from registers without an asynchronous reset
  // A core reset then changes the table inputs only at a clock edge, so
  // an access that it cuts is made whole or not at all.
  always_ff @(posedge clk) begin
    if (table_accept) begin
      early_address <= held_address[8:3];
      prompt_address <= held_address[8:3];
      late_address <= held_address[8:3];
    end else if (advance && e0_live) begin
      early_address <= e0_code_low[17:12];
      prompt_address <= e0_code_low[17:12];
      late_address <= e0_code_low[17:12];
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 3; t++) begin
      if (!rst_n) begin
        table_bus[t] <= 1'b0;
        table_write[t] <= 1'b0;
      end else begin
        table_bus[t] <= table_accept && (held_table_index == 2'(t));
        table_write[t] <= table_accept && held_write && (held_table_index == 2'(t));
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      table_enable[t] = (advance && e1_live) || table_bus[t];
    end
  end

  assign table_write_data = {held_wdata, held_wdata};
  assign table_write_mask = held_address[2] ? {32'hffffffff, 32'h0} : {32'h0, 32'hffffffff};

  pcc_sram_64x64 u_table_early (
    .clk        (clk),
    .enable     (table_enable[0]),
    .write      (table_write[0]),
    .address    (early_address),
    .write_data (table_write_data),
    .write_mask (table_write_mask),
    .read_data  (early_read)
  );

  pcc_sram_64x64 u_table_prompt (
    .clk        (clk),
    .enable     (table_enable[1]),
    .write      (table_write[1]),
    .address    (prompt_address),
    .write_data (table_write_data),
    .write_mask (table_write_mask),
    .read_data  (prompt_read)
  );

  pcc_sram_64x64 u_table_late (
    .clk        (clk),
    .enable     (table_enable[2]),
    .write      (table_write[2]),
    .address    (late_address),
    .write_data (table_write_data),
    .write_mask (table_write_mask),
    .read_data  (late_read)
  );

  // Capture the read words at the macro pins
  // The read data arrives late in the cycle, so these registers load every
  // cycle with nothing in front of them. A table's output holds while its
  // enable is low, which keeps a bus read until the answer takes it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_word <= 64'd0;
      prompt_word <= 64'd0;
      late_word <= 64'd0;
    end else begin
      early_word <= early_read;
      prompt_word <= prompt_read;
      late_word <= late_read;
    end
  end

  // Register access: decode the held address
  assign held_table = held_address[13];
  assign held_table_index = 2'(held_address[12:9] - FIRST_TABLE);
  assign held_finger = held_address[6:5];
  assign held_register = held_address[4:2];

  // Select the addressed register of every finger first
  // The read-back takes two cycles, the register here and the finger in
  // BUS_SELECT, because the state arrays lie across the whole engine band.
  always_comb begin
    finger_error = 1'b0;
    for (int f = 0; f < 4; f++) begin
      case (held_register)
        3'd0: register_word[f] = {31'd0, enable_pending[f]};
        3'd1: register_word[f] = {4'd0, delay_pending[f]};
        3'd2: register_word[f] = gain_pending[f];
        3'd3: register_word[f] = freq_pending[f];
        3'd4: register_word[f] = phase_pending[f];
        3'd5: register_word[f] = {16'd0, rate_pending[f]};
        3'd6: register_word[f] = ran[f] ? {gain_q_state[f][23:8], gain_i_state[f][23:8]} : 32'd0;
        default: register_word[f] = ran[f] ? {4'd0, code_state[f][39:12]} : 32'd0;
      endcase
    end
    if (held_register[2:1] == 2'd3) begin
      finger_error = held_write;
    end
    if (held_write && (held_register == 3'd1)) begin
      finger_error = (held_wdata[27:0] < DELAY_MIN) || (held_wdata[27:0] > DELAY_MAX);
    end
  end

  assign finger_rdata = selected_word[held_finger];

  // Register access: next step
  // A finger register write waits while a COMMIT is held back, so that the
  // COMMIT copies the registers as they were when it came.
  always_comb begin
    bus_next = bus_state;
    case (bus_state)
      BUS_IDLE: begin
        if (bus_select) begin
          bus_next = BUS_DECODE;
        end
      end
      BUS_DECODE: begin
        if (!held_table) begin
          if (!commit_held) begin
            bus_next = BUS_SELECT;
          end
        end else if (run_copy != 4'd0) begin
          bus_next = BUS_IDLE;
        end else if (tables_free) begin
          bus_next = BUS_MEMORY;
        end
      end
      BUS_SELECT: bus_next = BUS_IDLE;
      BUS_MEMORY: bus_next = held_write ? BUS_IDLE : BUS_CAPTURE;
      BUS_CAPTURE: bus_next = BUS_ANSWER;
      default: bus_next = BUS_IDLE;
    endcase
  end

  // Register access: state and held request
  // Both reach the table controls, so they have no asynchronous reset, and
  // a core reset returns the sequence to idle at a clock edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_state <= BUS_IDLE;
    end else begin
      bus_state <= bus_next;
    end
  end

  always_ff @(posedge clk) begin
    if ((bus_state == BUS_IDLE) && bus_select) begin
      held_address <= bus_address;
      held_write <= bus_write;
      held_wdata <= bus_wdata;
    end
  end

  // Register access: answer and finger registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_done <= 1'b0;
      bus_error <= 1'b0;
      bus_rdata <= 32'd0;
      selected_error <= 1'b0;
      for (int f = 0; f < 4; f++) begin
        selected_word[f] <= 32'd0;
      end
      enable_pending <= 4'd0;
      for (int f = 0; f < 4; f++) begin
        delay_pending[f] <= 28'd0;
        gain_pending[f] <= 32'd0;
        freq_pending[f] <= 32'd0;
        phase_pending[f] <= 32'd0;
        rate_pending[f] <= 16'd0;
      end
    end else begin
      bus_done <= 1'b0;
      case (bus_state)
        BUS_DECODE: begin
          if (!held_table) begin
            selected_word <= register_word;
            selected_error <= finger_error;
          end else if (run_copy != 4'd0) begin
            bus_done <= 1'b1;
            bus_error <= 1'b1;
            bus_rdata <= 32'd0;
          end
        end
        BUS_SELECT: begin
          bus_done <= 1'b1;
          bus_error <= selected_error;
          bus_rdata <= held_write ? 32'd0 : finger_rdata;
          if (held_write && !selected_error) begin
            case (held_register)
              3'd0: enable_pending[held_finger] <= held_wdata[0];
              3'd1: delay_pending[held_finger] <= held_wdata[27:0];
              3'd2: gain_pending[held_finger] <= held_wdata;
              3'd3: freq_pending[held_finger] <= held_wdata;
              3'd4: phase_pending[held_finger] <= held_wdata;
              default: rate_pending[held_finger] <= held_wdata[15:0];
            endcase
          end
        end
        BUS_MEMORY: begin
          if (held_write) begin
            bus_done <= 1'b1;
            bus_error <= 1'b0;
            bus_rdata <= 32'd0;
          end
        end
        BUS_ANSWER: begin
          case (held_table_index)
            2'd0: bus_rdata <= held_address[2] ? early_word[63:32] : early_word[31:0];
            2'd1: bus_rdata <= held_address[2] ? prompt_word[63:32] : prompt_word[31:0];
            default: bus_rdata <= held_address[2] ? late_word[63:32] : late_word[31:0];
          endcase
          bus_done <= 1'b1;
          bus_error <= 1'b0;
        end
        default: begin
        end
      endcase
    end
  end

  // Copy pending settings on COMMIT
  // Hold a COMMIT back from the copy until E0 has taken the start values of
  // the last slot, since E0 reads them in the slots after the copy. M - D is
  // loaded with the delay, so a copy in the next cycle meets both new.
  assign commit_apply = (commit || commit_held) && !copy_instant && !start_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_held <= 1'b0;
      enable_active <= 4'd0;
      for (int f = 0; f < 4; f++) begin
        delay_active[f] <= 28'd0;
        delay_complement[f] <= CODE_MODULUS;
        gain_active[f] <= 32'd0;
        freq_active[f] <= 32'd0;
        phase_active[f] <= 32'd0;
        rate_active[f] <= 16'd0;
      end
    end else begin
      commit_held <= (commit || commit_held) && !commit_apply;
      if (commit_apply) begin
        enable_active <= enable_pending;
        for (int f = 0; f < 4; f++) begin
          delay_active[f] <= delay_pending[f];
          delay_complement[f] <= CODE_MODULUS - delay_pending[f];
          gain_active[f] <= gain_pending[f];
          freq_active[f] <= freq_pending[f];
          phase_active[f] <= phase_pending[f];
          rate_active[f] <= rate_pending[f];
        end
      end
    end
  end

  // Check the single writer of the state arrays
  logic [3:0] written [3];
  logic [3:0] primed_count;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      primed_count <= 4'd0;
      for (int k = 0; k < 3; k++) begin
        written[k] <= 4'd0;
      end
    end else begin
      if (!primed_count[3]) begin
        primed_count <= primed_count + 4'd1;
      end
      written[0] <= state_write;
      written[1] <= written[0];
      written[2] <= written[1];
      assert ((state_write & (state_write - 4'd1)) == 4'd0)
        else $error("state of more than one finger written in one cycle");
      assert ((state_write & (written[0] | written[1] | written[2])) == 4'd0)
        else $error("finger state written twice within one sample period");
      if (state_write != 4'd0) begin
        assert (state_write == (4'd1 << 2'(phase - 2'd2)))
          else $error("state write-back of finger %0d outside its E2 cycle", e2_slot);
      end
      if (primed_count[3] && queue[8].run) begin
        assert (queue[8].slot == phase)
          else $error("finger %0d reaches E8 in phase %0d", queue[8].slot, phase);
      end
      if (e2_live) begin
        assert (buffer_valid[e2_slot][e2_symbol[0]] && (buffer_valid[e2_slot][!e2_symbol[0]] || (e2_code[22:18] < 5'd25)))
          else $error("finger %0d symbol buffer not filled when needed", e2_slot);
      end
    end
  end

endmodule
