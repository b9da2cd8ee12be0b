// AHB-Lite master of the testbench
`timescale 1ns/1ps

module pcc_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [13:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam int MAX_TRANSFERS = 16;
  localparam int TIMEOUT_CYCLES = 400;
  localparam realtime DRIVE_DELAY = 1.0;

  // transfer results
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int HUNG = 3;

  // one sequence of pipelined transfers
  logic [13:0] seq_addr   [MAX_TRANSFERS];
  logic        seq_write  [MAX_TRANSFERS];
  logic [2:0]  seq_size   [MAX_TRANSFERS];
  logic [31:0] seq_wdata  [MAX_TRANSFERS];
  logic [31:0] seq_rdata  [MAX_TRANSFERS];
  int          seq_result [MAX_TRANSFERS];
  int          seq_cycles [MAX_TRANSFERS];

  int  failures;
  bit  busy;
  bit  in_sequence;
  int  last_cycles;

  initial begin
    failures = 0;
    busy = 0;
    in_sequence = 0;
    last_cycles = 0;
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
  end

  function automatic string result_name(int result);
    case (result)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      ABORTED: return "ABORTED";
      HUNG: return "HUNG";
      default: return "?";
    endcase
  endfunction

  task automatic protocol_fail(string text);
    failures++;
    $display("BENCH FAIL %0.1f ns ahb: %s", $realtime, text);
  endtask

  task automatic drive_idle();
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'd2;
    haddr = '0;
  endtask

  task automatic drive_address(int index);
    hsel = 1;
    htrans = 2'b10;
    haddr = seq_addr[index];
    hwrite = seq_write[index];
    hsize = seq_size[index];
  endtask

  // Wait for the bus to be free, then claim it.
  // The test and the claim run in one time slot, so two callers never both win.
  task automatic claim();
    while (busy) @(posedge hclk);
    busy = 1;
  endtask

  task automatic release_bus();
    busy = 0;
  endtask

  // Run transfers 0 .. count-1 back to back, each address phase in the data
  // phase of the one before.
  task automatic run(int count, bit immediate = 0);
    int address_index;
    int data_index;
    int completed;
    int wait_cycles;
    int data_cycles;
    bit ready;
    bit response;
    bit error_first;
    logic [31:0] read_data;

    in_sequence = 1;
    for (int i = 0; i < count; i++) begin
      seq_result[i] = HUNG;
      seq_rdata[i] = '0;
      seq_cycles[i] = 0;
    end

    // present the first address phase, at once when the caller stands just after an edge
    if (!immediate) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
    end
    address_index = 0;
    data_index = -1;
    completed = 0;
    wait_cycles = 0;
    data_cycles = 0;
    error_first = 0;
    if (hresetn !== 1'b1) begin
      for (int i = 0; i < count; i++) seq_result[i] = ABORTED;
      in_sequence = 0;
      return;
    end
    drive_address(0);

    while (completed < count) begin
      @(negedge hclk);
      ready = (hreadyout === 1'b1);
      response = (hresp === 1'b1);
      read_data = hrdata;

      // watch the two-cycle error response
      if (hresetn === 1'b1 && data_index >= 0) begin
        if (hreadyout !== 1'b0 && hreadyout !== 1'b1)
          protocol_fail("hreadyout unknown in a data phase");
        if (response && !ready) begin
          if (error_first) protocol_fail("ERROR first cycle lasts more than one cycle");
          error_first = 1;
        end else if (response && ready) begin
          if (!error_first) protocol_fail($sformatf("ERROR at 0x%04h without its first cycle", seq_addr[data_index]));
          error_first = 0;
        end else begin
          if (error_first) protocol_fail($sformatf("ERROR at 0x%04h not completed in its second cycle", seq_addr[data_index]));
          error_first = 0;
        end
      end

      @(posedge hclk);
      if (hresetn !== 1'b1) begin
        for (int i = completed; i < count; i++) seq_result[i] = ABORTED;
        drive_idle();
        in_sequence = 0;
        return;
      end
      data_cycles++;

      if (ready) begin
        if (data_index >= 0) begin
          seq_result[data_index] = response ? ERROR : OKAY;
          seq_rdata[data_index] = read_data;
          seq_cycles[data_index] = data_cycles;
          if (!seq_write[data_index] && !response && $isunknown(read_data))
            protocol_fail($sformatf("read of 0x%04h returns unknown bits", seq_addr[data_index]));
          completed++;
        end
        data_cycles = 0;
        wait_cycles = 0;
        data_index = (address_index < count) ? address_index : -1;
        address_index = (address_index < count) ? address_index + 1 : address_index;
        #(DRIVE_DELAY);
        if (address_index < count) drive_address(address_index);
        else drive_idle();
        if (data_index >= 0 && seq_write[data_index]) hwdata = seq_wdata[data_index];
      end else begin
        wait_cycles++;
        if (wait_cycles > TIMEOUT_CYCLES) begin
          protocol_fail($sformatf("access to 0x%04h hangs with hreadyout low", seq_addr[data_index < 0 ? 0 : data_index]));
          drive_idle();
          in_sequence = 0;
          return;
        end
      end
    end
    in_sequence = 0;
  endtask

  // single accesses
  task automatic access(input logic [13:0] addr, input bit write, input logic [2:0] size,
                        input logic [31:0] wdata, output logic [31:0] rdata, output int result,
                        input bit immediate = 0);
    seq_addr[0] = addr;
    seq_write[0] = write;
    seq_size[0] = size;
    seq_wdata[0] = wdata;
    run(1, immediate);
    rdata = seq_rdata[0];
    result = seq_result[0];
    last_cycles = seq_cycles[0];
  endtask

  task automatic write(input logic [13:0] addr, input logic [31:0] wdata, output int result);
    logic [31:0] unused;
    access(addr, 1'b1, 3'd2, wdata, unused, result);
  endtask

  task automatic read(input logic [13:0] addr, output logic [31:0] rdata, output int result);
    access(addr, 1'b0, 3'd2, '0, rdata, result);
  endtask

  // Between sequences the slave must answer IDLE with zero-wait OKAY.
  logic idle_last;
  initial idle_last = 0;
  always @(negedge hclk) begin
    if (hresetn === 1'b1 && !in_sequence && idle_last) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        protocol_fail($sformatf("idle bus sees hreadyout %b hresp %b", hreadyout, hresp));
    end
    idle_last = (hresetn === 1'b1) && !in_sequence;
  end

endmodule
