// Own-symbol delay line

module pcc_delay_line #(
  parameter int FINGERS = 8
) (
  input  logic                     clk,
  // rst_n also clears the memory controls at a clock edge
  // verilator lint_off SYNCASYNCNET
  input  logic                     rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic                     mod_i,
  input  logic                     mod_q,
  input  logic                     mod_valid,
  input  logic [23:0]              sample_index,
  input  logic [FINGERS-1:0]       fetch_toggle,
  input  logic [FINGERS-1:0][16:0] fetch_symbol,
  output logic [FINGERS-1:0]       fetch_done,
  output logic [FINGERS-1:0][1:0]  fetch_data
);

  localparam int BANKS = 6;

  // modulator input register
  logic mod_i_hold;
  logic mod_q_hold;
  logic mod_valid_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mod_i_hold <= 1'b0;
      mod_q_hold <= 1'b0;
      mod_valid_hold <= 1'b0;
    end else begin
      mod_i_hold <= mod_i;
      mod_q_hold <= mod_q;
      mod_valid_hold <= mod_valid;
    end
  end

  // packer
  logic [4:0]  slot;
  logic [11:0] word_address;
  logic        write_now;
  logic [63:0] word;

  assign slot = sample_index[11:7];
  assign word_address = sample_index[23:12];
  assign write_now = mod_valid_hold && (slot == 5'd31);

  // The word is the memories' write data, so it has no asynchronous reset.
  // clk_div4 gives two edges in reset after each start, which clear it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= 64'd0;
    end else if (mod_valid_hold) begin
      for (int index = 0; index < 32; index++) begin
        if (slot == 5'(index)) begin
          word[2*index +: 2] <= {mod_q_hold, mod_i_hold};
        end
      end
    end
  end

  // capture the fetch requests of the engines
  logic [FINGERS-1:0]       toggle_hold;
  logic [FINGERS-1:0][16:0] symbol_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_hold <= '0;
      symbol_hold <= '0;
    end else begin
      toggle_hold <= fetch_toggle;
      symbol_hold <= fetch_symbol;
    end
  end

  // pick the next open request in turn
  logic [FINGERS-1:0] in_flight;
  logic [FINGERS-1:0] open;
  logic [3:0]         pointer;
  logic [3:0]         grant;
  logic               grant_valid;
  logic               read_now;
  logic [16:0]        grant_symbol;

  assign open = (toggle_hold ^ fetch_done) & ~in_flight;

  logic [3:0] candidate [FINGERS];

  for (genvar step = 0; step < FINGERS; step++) begin : g_candidate
    assign candidate[step] = (int'(pointer) + step >= FINGERS) ? 4'(int'(pointer) + step - FINGERS) : 4'(int'(pointer) + step);
  end

  always_comb begin
    grant = pointer;
    grant_valid = 1'b0;
    for (int step = FINGERS - 1; step >= 0; step--) begin
      if (open[int'(candidate[step])]) begin
        grant = candidate[step];
        grant_valid = 1'b1;
      end
    end
  end

  logic grant_toggle;

  assign read_now = grant_valid && !write_now;

  always_comb begin
    grant_symbol = symbol_hold[0];
    grant_toggle = toggle_hold[0];
    for (int finger = 1; finger < FINGERS; finger++) begin
      if (int'(grant) == finger) begin
        grant_symbol = symbol_hold[finger];
        grant_toggle = toggle_hold[finger];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= 4'd0;
    end else if (read_now) begin
      if (int'(grant) == FINGERS - 1) begin
        pointer <= 4'd0;
      end else begin
        pointer <= grant + 4'd1;
      end
    end
  end

  // memory request, the packer's write first
  // These registers drive the memories, so they have no asynchronous reset
  // and a reset changes the memory inputs only at a clock edge. An access
  // that rst_n cuts as clk_div4 stops is made whole at the first edge after
  // the restart.
  logic [BANKS-1:0] bank_enable;
  logic             bank_write;
  logic [8:0]       bank_address;
  logic [2:0]       request_bank;

  assign request_bank = write_now ? word_address[11:9] : grant_symbol[16:14];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= 1'b0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_enable[bank] <= (write_now || read_now) && (int'(request_bank) == bank);
      end
      bank_write <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= write_now ? word_address[8:0] : grant_symbol[13:5];
  end

  // track each read through the memory and the capture register
  logic       read_valid_a;
  logic [3:0] read_finger_a;
  logic [4:0] read_slot_a;
  logic [2:0] read_bank_a;
  logic       read_toggle_a;
  logic       read_valid_b;
  logic [3:0] read_finger_b;
  logic [4:0] read_slot_b;
  logic [2:0] read_bank_b;
  logic       read_toggle_b;
  logic       read_valid_c;
  logic [3:0] read_finger_c;
  logic [4:0] read_slot_c;
  logic [2:0] read_bank_c;
  logic       read_toggle_c;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_a <= 1'b0;
      read_finger_a <= 4'd0;
      read_slot_a <= 5'd0;
      read_bank_a <= 3'd0;
      read_toggle_a <= 1'b0;
      read_valid_b <= 1'b0;
      read_finger_b <= 4'd0;
      read_slot_b <= 5'd0;
      read_bank_b <= 3'd0;
      read_toggle_b <= 1'b0;
      read_valid_c <= 1'b0;
      read_finger_c <= 4'd0;
      read_slot_c <= 5'd0;
      read_bank_c <= 3'd0;
      read_toggle_c <= 1'b0;
    end else begin
      read_valid_a <= read_now;
      read_finger_a <= grant;
      read_slot_a <= grant_symbol[4:0];
      read_bank_a <= grant_symbol[16:14];
      read_toggle_a <= grant_toggle;
      read_valid_b <= read_valid_a;
      read_finger_b <= read_finger_a;
      read_slot_b <= read_slot_a;
      read_bank_b <= read_bank_a;
      read_toggle_b <= read_toggle_a;
      read_valid_c <= read_valid_b;
      read_finger_c <= read_finger_b;
      read_slot_c <= read_slot_b;
      read_bank_c <= read_bank_b;
      read_toggle_c <= read_toggle_b;
    end
  end

  // memories with their read capture registers
  logic [BANKS-1:0][63:0] bank_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [63:0] read_data;
    logic [63:0] captured;

    pcc_sram_512x64 u_bank (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (word),
      .write_mask ({64{1'b1}}),
      .read_data  (read_data)
    );

    // Capture the read data at the macro because the read takes 6.42 ns at slow.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        captured <= 64'd0;
      end else begin
        captured <= read_data;
      end
    end

    assign bank_data[bank] = captured;
  end

  // select the symbol and answer the finger
  logic [63:0] selected_word;
  logic [1:0]  selected_pair;

  assign selected_word = bank_data[read_bank_c];
  always_comb begin
    selected_pair = 2'd0;
    for (int index = 0; index < 32; index++) begin
      if (read_slot_c == 5'(index)) begin
        selected_pair = selected_word[2*index +: 2];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_done <= '0;
      fetch_data <= '0;
      in_flight <= '0;
    end else begin
      for (int finger = 0; finger < FINGERS; finger++) begin
        if (read_now && (int'(grant) == finger)) begin
          in_flight[finger] <= 1'b1;
        end else if (read_valid_c && (int'(read_finger_c) == finger)) begin
          in_flight[finger] <= 1'b0;
        end
        if (read_valid_c && (int'(read_finger_c) == finger)) begin
          fetch_done[finger] <= read_toggle_c;
          fetch_data[finger] <= selected_pair;
        end
      end
    end
  end

endmodule
