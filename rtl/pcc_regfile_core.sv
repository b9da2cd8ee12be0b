// Core side of the register file

module pcc_regfile_core #(
  parameter int FINGERS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       request,
  input  logic [13:0]                request_address,
  input  logic [31:0]                request_wdata,
  input  logic [2:0]                 request_size,
  input  logic                       request_write,
  output logic                       acknowledge,
  output logic [31:0]                response_rdata,
  output logic                       response_error,
  input  logic                       hclk_alive,
  output logic                       core_alive,
  input  logic                       running,
  input  logic                       resync_event,
  input  logic                       clip_event,
  output logic [FINGERS/4-1:0]       bus_select,
  output logic                       bus_write,
  output logic [13:0]                bus_address,
  output logic [31:0]                bus_wdata,
  input  logic [FINGERS/4-1:0]       bus_done,
  input  logic [FINGERS/4-1:0]       bus_error,
  input  logic [FINGERS/4-1:0][31:0] bus_rdata,
  input  logic                       copy_instant,
  output logic                       commit,
  output logic [FINGERS-1:0]         commit_restart,
  output logic [31:0]                own_code,
  output logic [4:0]                 mu,
  output logic [4:0]                 dll_p,
  output logic [4:0]                 dll_i,
  output logic [4:0]                 pll_p,
  output logic [4:0]                 pll_i,
  output logic                       gain_on,
  output logic                       pll_on,
  output logic                       dll_on,
  output logic [31:0]                far_code,
  output logic [FINGERS-1:0]         far_enable,
  output logic [FINGERS*7-1:0]       far_delay,
  output logic [FINGERS-1:0]         far_restart
);

  localparam int ENGINES = FINGERS / 4;
  localparam logic [31:0] ID_VALUE = 32'h5043_4300 | FINGERS;
  localparam logic [31:0] VERSION_VALUE = 32'h0000_0102;
  localparam logic [12:0] TABLE_SPAN = 13'h0600;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    ENGINE_WAIT,
    ANSWER
  } state_t;

  typedef enum logic [3:0] {
    TARGET_NONE,
    TARGET_ID,
    TARGET_COMMIT,
    TARGET_STATUS,
    TARGET_OWN_CODE,
    TARGET_FAR_CODE,
    TARGET_LOOP_A,
    TARGET_LOOP_B,
    TARGET_FAR_CTRL,
    TARGET_FAR_DELAY,
    TARGET_ENGINE,
    TARGET_VERSION
  } target_t;

  state_t      state;
  logic        request_sync;
  logic        hclk_alive_sync;
  logic        request_seen_low;
  logic        withdrawn;
  logic        withdrawn_now;
  logic        take_request;
  logic        answer_local;
  logic        answer_engine;
  logic [4:0]  ready_count;
  logic        core_ready;

  logic [13:0] access_address;
  logic [31:0] access_wdata;
  logic [2:0]  access_size;
  logic        access_write;

  target_t              target_decode;
  logic [FINGERS-1:0]   far_select_decode;
  logic [ENGINES-1:0]   engine_select_decode;
  logic [12:0]          table_offset;
  logic [2:0]           finger_engine;
  target_t              target;
  logic [FINGERS-1:0]   far_select;
  logic [ENGINES-1:0]   engine_select;
  logic                 access_error;
  logic                 engine_done;
  logic                 engine_error;
  logic [31:0]          engine_rdata;
  logic                 far_enable_read;
  logic [6:0]           far_delay_read;

  logic [31:0] own_code_pending;
  logic [31:0] far_code_pending;
  logic [4:0]  mu_pending;
  logic [4:0]  dll_p_pending;
  logic [4:0]  dll_i_pending;
  logic [4:0]  pll_p_pending;
  logic [4:0]  pll_i_pending;
  logic        gain_on_pending;
  logic        pll_on_pending;
  logic        dll_on_pending;
  logic [FINGERS-1:0]   far_enable_pending;
  logic [FINGERS*7-1:0] far_delay_pending;
  logic [FINGERS-1:0]   far_restart_mask;
  logic        resync_status;
  logic        status_clear;
  logic        clip_status;
  logic        clip_clear;
  logic        local_write;
  logic [31:0] local_rdata;

  // Synchronize the hclk side
  pcc_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  pcc_sync u_hclk_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hclk_alive),
    .q     (hclk_alive_sync)
  );

  // Count the first core cycles after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
      ready_count <= 5'd0;
      request_seen_low <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      if (!core_ready) begin
        ready_count <= ready_count + 5'd1;
      end
      if (!request_sync) begin
        request_seen_low <= 1'b1;
      end
    end
  end

  assign core_ready = ready_count[4];

  // Decode the address
  assign table_offset = access_address[12:0];
  assign finger_engine = access_address[9:7] - 3'd2;

  always_comb begin
    for (int m = 0; m < FINGERS; m++) begin
      far_select_decode[m] = access_address[7:4] == 4'(m);
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (access_address[13]) begin
        engine_select_decode[e] = (table_offset >= 13'(e * TABLE_SPAN)) && (table_offset < 13'((e + 1) * TABLE_SPAN));
      end else begin
        engine_select_decode[e] = finger_engine == 3'(e);
      end
    end
  end

  always_comb begin
    target_decode = TARGET_NONE;
    if ((access_size != 3'd2) || (access_address[1:0] != 2'd0)) begin
      target_decode = TARGET_NONE;
    end else if (access_address[13:5] == 9'd0) begin
      case (access_address[4:2])
        3'd0: target_decode = TARGET_ID;
        3'd1: target_decode = TARGET_VERSION;
        3'd2: target_decode = TARGET_COMMIT;
        3'd3: target_decode = TARGET_STATUS;
        3'd4: target_decode = TARGET_OWN_CODE;
        3'd5: target_decode = TARGET_FAR_CODE;
        3'd6: target_decode = TARGET_LOOP_A;
        3'd7: target_decode = TARGET_LOOP_B;
        default: target_decode = TARGET_NONE;
      endcase
    end else if (access_address[13:10] == 4'd1) begin
      if ((access_address[9:8] == 2'd0) && (far_select_decode != '0)) begin
        if (access_address[3:2] == 2'd0) begin
          target_decode = TARGET_FAR_CTRL;
        end else if (access_address[3:2] == 2'd1) begin
          target_decode = TARGET_FAR_DELAY;
        end
      end
    end else if (access_address[13:10] == 4'd0) begin
      if ((access_address[9:8] != 2'd0) && (engine_select_decode != '0)) begin
        target_decode = TARGET_ENGINE;
      end
    end else if (access_address[13]) begin
      if (engine_select_decode != '0) begin
        target_decode = TARGET_ENGINE;
      end
    end
  end

  // Pick the selected finger or engine
  always_comb begin
    far_enable_read = 1'b0;
    far_delay_read = 7'd0;
    for (int m = 0; m < FINGERS; m++) begin
      if (far_select[m]) begin
        far_enable_read = far_enable_pending[m];
        far_delay_read = far_delay_pending[m*7 +: 7];
      end
    end
    engine_done = 1'b0;
    engine_error = 1'b0;
    engine_rdata = 32'd0;
    for (int e = 0; e < ENGINES; e++) begin
      if (engine_select[e]) begin
        engine_done = bus_done[e];
        engine_error = bus_error[e];
        engine_rdata = bus_rdata[e];
      end
    end
  end

  assign withdrawn_now = withdrawn || !request_sync || !hclk_alive_sync;
  assign local_write = (state == EXECUTE) && !access_error && access_write;
  assign status_clear = local_write && (target == TARGET_STATUS) && access_wdata[0];
  assign clip_clear = local_write && (target == TARGET_STATUS) && access_wdata[2];

  // Read the own registers
  always_comb begin
    local_rdata = 32'd0;
    case (target)
      TARGET_ID: local_rdata = ID_VALUE;
      TARGET_VERSION: local_rdata = VERSION_VALUE;
      TARGET_STATUS: local_rdata = {29'd0, clip_status, running, resync_status};
      TARGET_OWN_CODE: local_rdata = own_code_pending;
      TARGET_FAR_CODE: local_rdata = far_code_pending;
      TARGET_LOOP_A: local_rdata = {11'd0, dll_i_pending, 3'd0, dll_p_pending, 3'd0, mu_pending};
      TARGET_LOOP_B: local_rdata = {5'd0, dll_on_pending, pll_on_pending, gain_on_pending, 11'd0, pll_i_pending, 3'd0, pll_p_pending};
      TARGET_FAR_CTRL: local_rdata = {31'd0, far_enable_read};
      TARGET_FAR_DELAY: local_rdata = {25'd0, far_delay_read};
      default: local_rdata = 32'd0;
    endcase
  end

  // Take the held bus
  // No reset: the engines take this bus when selected, so a core reset
  // clears the select but never tears the address, data or direction.
  assign take_request = (state == IDLE) && request_sync && hclk_alive_sync && request_seen_low;

  always_ff @(posedge clk) begin
    if (take_request) begin
      access_address <= request_address;
      access_wdata <= request_wdata;
      access_size <= request_size;
      access_write <= request_write;
    end
  end

  // Run the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      withdrawn <= 1'b0;
      target <= TARGET_NONE;
      far_select <= '0;
      engine_select <= '0;
      access_error <= 1'b0;
      bus_select <= '0;
    end else begin
      bus_select <= '0;
      if ((state != IDLE) && (state != ANSWER) && (!request_sync || !hclk_alive_sync)) begin
        withdrawn <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (take_request) begin
            withdrawn <= 1'b0;
            state <= DECODE;
          end
        end
        DECODE: begin
          target <= target_decode;
          far_select <= far_select_decode;
          engine_select <= engine_select_decode;
          access_error <= !core_ready || (target_decode == TARGET_NONE) || (((target_decode == TARGET_ID) || (target_decode == TARGET_VERSION)) && access_write);
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (!access_error && (target == TARGET_ENGINE)) begin
            bus_select <= engine_select;
            state <= ENGINE_WAIT;
          end else begin
            acknowledge <= !withdrawn_now;
            state <= withdrawn_now ? IDLE : ANSWER;
          end
        end
        ENGINE_WAIT: begin
          if (engine_done) begin
            acknowledge <= !withdrawn_now;
            state <= withdrawn_now ? IDLE : ANSWER;
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the response through a core reset
  // No reset: the slave can still take the answer up to three hclk edges
  // after rst_n falls, so it loads only as the acknowledge rises.
  assign answer_local = (state == EXECUTE) && (access_error || (target != TARGET_ENGINE)) && !withdrawn_now;
  assign answer_engine = (state == ENGINE_WAIT) && engine_done && !withdrawn_now;

  always_ff @(posedge clk) begin
    if (answer_local) begin
      response_rdata <= local_rdata;
      response_error <= access_error;
    end else if (answer_engine) begin
      response_rdata <= engine_rdata;
      response_error <= engine_error;
    end
  end

  assign bus_write = access_write;
  assign bus_address = access_address;
  assign bus_wdata = access_wdata;

  // Write the pending registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_code_pending <= 32'd0;
      far_code_pending <= 32'd0;
      mu_pending <= 5'd0;
      dll_p_pending <= 5'd0;
      dll_i_pending <= 5'd0;
      pll_p_pending <= 5'd0;
      pll_i_pending <= 5'd0;
      gain_on_pending <= 1'b0;
      pll_on_pending <= 1'b0;
      dll_on_pending <= 1'b0;
      far_enable_pending <= '0;
      far_delay_pending <= '0;
    end else if (local_write) begin
      case (target)
        TARGET_OWN_CODE: own_code_pending <= access_wdata;
        TARGET_FAR_CODE: far_code_pending <= access_wdata;
        TARGET_LOOP_A: begin
          mu_pending <= access_wdata[4:0];
          dll_p_pending <= access_wdata[12:8];
          dll_i_pending <= access_wdata[20:16];
        end
        TARGET_LOOP_B: begin
          pll_p_pending <= access_wdata[4:0];
          pll_i_pending <= access_wdata[12:8];
          gain_on_pending <= access_wdata[24];
          pll_on_pending <= access_wdata[25];
          dll_on_pending <= access_wdata[26];
        end
        TARGET_FAR_CTRL: begin
          for (int m = 0; m < FINGERS; m++) begin
            if (far_select[m]) begin
              far_enable_pending[m] <= access_wdata[0];
            end
          end
        end
        TARGET_FAR_DELAY: begin
          for (int m = 0; m < FINGERS; m++) begin
            if (far_select[m]) begin
              far_delay_pending[m*7 +: 7] <= access_wdata[6:0];
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Keep the resync flag
  // A new mismatch wins over a clear in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync_status <= 1'b0;
    end else begin
      resync_status <= resync_event || (resync_status && !status_clear);
    end
  end

  // Keep the clip flag
  // Added in release 1.2 by ECO 1. The flag is in clk_core beside the resync
  // flag, so a clear performed in any core cycle takes effect; a full-scale
  // sample in the same cycle wins over the clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_status <= 1'b0;
    end else begin
      clip_status <= clip_event || (clip_status && !clip_clear);
    end
  end

  // Issue the commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit <= 1'b0;
      commit_restart <= '0;
      far_restart_mask <= '0;
    end else begin
      commit <= local_write && (target == TARGET_COMMIT);
      if (local_write && (target == TARGET_COMMIT)) begin
        commit_restart <= access_wdata[FINGERS-1:0];
        far_restart_mask <= access_wdata[16 +: FINGERS];
      end
    end
  end

  // Copy pending to active
  // The copy waits for the registered commit so that the engines take
  // their own copies at the same edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_code <= 32'd0;
      far_code <= 32'd0;
      mu <= 5'd0;
      dll_p <= 5'd0;
      dll_i <= 5'd0;
      pll_p <= 5'd0;
      pll_i <= 5'd0;
      gain_on <= 1'b0;
      pll_on <= 1'b0;
      dll_on <= 1'b0;
      far_enable <= '0;
      far_delay <= '0;
    end else if (commit) begin
      own_code <= own_code_pending;
      far_code <= far_code_pending;
      mu <= mu_pending;
      dll_p <= dll_p_pending;
      dll_i <= dll_i_pending;
      pll_p <= pll_p_pending;
      pll_i <= pll_i_pending;
      gain_on <= gain_on_pending;
      pll_on <= pll_on_pending;
      dll_on <= dll_on_pending;
      far_enable <= far_enable_pending;
      far_delay <= far_delay_pending;
    end
  end

  // Request far restarts until a copy takes them
  // A COMMIT in the copy's own cycle sets its request after that copy, so it
  // acts at the next window start, as the rest of that COMMIT does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      far_restart <= '0;
    end else begin
      far_restart <= (commit ? far_restart_mask : '0) | (copy_instant ? '0 : far_restart);
    end
  end

endmodule
