// Front end and modulator of the testbench
`timescale 1ns/1ps

module pcc_tb_front_end #(
  parameter int MAX_SAMPLES = 1 << 17
) (
  input  logic        clk_core,
  input  longint      cycle,
  output logic [11:0] fe_i,
  output logic [11:0] fe_q,
  output logic        fe_strobe,
  output logic        mod_i,
  output logic        mod_q,
  output logic        mod_valid
);

  localparam realtime LAUNCH_DELAY = 0.5;
  localparam realtime STROBE_EARLIEST = 6.8;
  localparam realtime STROBE_LATEST = 10.2;

  logic [23:0] fe_word  [MAX_SAMPLES];
  logic [3:0]  mod_word [MAX_SAMPLES];
  int          sample_count;

  real    period_ns;
  bit     running;
  int     until_edge;
  int     pending_move;
  bit     strobe_due;
  longint edge_index;
  longint first_edge_cycle;
  longint last_edge_cycle;
  longint move_edge_cycle;
  int     move_cycles;
  int     moves_done;
  int unsigned random_state;

  initial begin
    period_ns = 6.45;
    running = 0;
    until_edge = 0;
    pending_move = 0;
    strobe_due = 0;
    edge_index = -1;
    first_edge_cycle = -1;
    last_edge_cycle = -1;
    move_edge_cycle = -1;
    move_cycles = 0;
    moves_done = 0;
    sample_count = 0;
    random_state = 32'h1234_5678;
    fe_i = '0;
    fe_q = '0;
    fe_strobe = 0;
    mod_i = 0;
    mod_q = 0;
    mod_valid = 0;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // read a case
  task automatic load_case(string directory, int count);
    for (int n = 0; n < MAX_SAMPLES; n++) begin
      fe_word[n] = 24'hxxxxxx;
      mod_word[n] = 4'h0;
    end
    $readmemh({directory, "/fe.hex"}, fe_word);
    $readmemh({directory, "/mod.hex"}, mod_word);
    sample_count = count;
  endtask

  // random samples and symbols for runs without a case
  task automatic make_random(int unsigned seed, int count);
    random_state = seed | 1;
    for (int n = 0; n < count && n < MAX_SAMPLES; n++) begin
      fe_word[n] = next_random() & 24'hffffff;
      mod_word[n] = {1'b0, (n % 128) == 0, next_random() % 4 == 0, next_random() % 2 == 0};
    end
    sample_count = count;
  endtask

  // Start the sample edges; the first one (E) comes after the given core cycles.
  task automatic start(int after_cycles);
    until_edge = after_cycles;
    edge_index = -1;
    first_edge_cycle = -1;
    pending_move = 0;
    strobe_due = 0;
    running = 1;
  endtask

  task automatic stop();
    running = 0;
    strobe_due = 0;
  endtask

  // Make the period after the next sample edge longer by the given core cycles.
  task automatic move(int cycles);
    pending_move = cycles;
  endtask

  function automatic longint sample_edge_cycle(longint sample);
    return first_edge_cycle + 8 + 4 * sample;
  endfunction

  task automatic launch();
    longint sample;
    logic [23:0] word;
    logic [3:0] symbol;
    sample = edge_index - 2;
    if (sample >= 0 && sample < sample_count) begin
      word = fe_word[sample];
      symbol = mod_word[sample];
    end else begin
      word = next_random() & 24'hffffff;
      symbol = 4'h0;
    end
    fe_i = word[11:0];
    fe_q = word[23:12];
    mod_i = symbol[0];
    mod_q = symbol[1];
    mod_valid = symbol[2];
  endtask

  // Launch each sample just after its sample edge and toggle the strobe on
  // the next core edge, at a random point of the window after the sample edge.
  initial begin
    realtime strobe_delay;
    forever begin
      @(posedge clk_core);
      if (!running) continue;
      if (until_edge == 0) begin
        edge_index++;
        if (edge_index == 0) first_edge_cycle = cycle;
        last_edge_cycle = cycle;
        if (pending_move != 0) begin
          move_edge_cycle = cycle;
          move_cycles = pending_move;
          moves_done++;
        end
        until_edge = 3 + pending_move;
        pending_move = 0;
        strobe_due = 1;
        #(LAUNCH_DELAY);
        launch();
      end else begin
        until_edge--;
        if (strobe_due) begin
          strobe_due = 0;
          strobe_delay = STROBE_EARLIEST + (STROBE_LATEST - STROBE_EARLIEST) * (next_random() % 1000) / 1000.0;
          #(strobe_delay - period_ns);
          fe_strobe = ~fe_strobe;
        end
      end
    end
  end

endmodule
