// -----------------------------------------------------------------------------
// vpu_tb_apb.sv : APB master of the testbench
// -----------------------------------------------------------------------------

module vpu_tb_apb (
  input  logic        apb_clk,
  input  logic        apb_strobe,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  output logic [3:0]  apb_pstrb,
  output logic [2:0]  apb_pprot,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  // ---------------------------------------------------------------------------
  // Failure
  // ---------------------------------------------------------------------------

  // $finish lets the rest of the time step run, so the failing process stops
  // here and the run task checks the flag before it reports a pass.
  bit failed;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s", message);
    failed = 1;
    $finish;
    wait (!failed);
  endtask

  localparam int WAIT_LIMIT = 400;

  bit    busy;
  int    transfers;
  int    last_waits;
  int    longest_waits;
  bit    last_error;

  initial begin
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
  end

  // ---------------------------------------------------------------------------
  // Transfer
  // ---------------------------------------------------------------------------

  // With at_once set, the caller stands at a falling apb_clk edge and the setup
  // phase starts in this cycle.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [3:0] strobes, input bit at_once,
                          output logic [31:0] read_data, output logic error);
    int waits;
    while (busy)
      @(negedge apb_clk);
    busy = 1;
    if (!at_once)
      @(negedge apb_clk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = strobes;
    apb_pprot = 3'($urandom);
    @(negedge apb_clk);
    apb_penable = 1;
    waits = 0;
    forever begin
      @(posedge apb_strobe);
      if (apb_pready === 1)
        break;
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("apb_pready stuck low, address %h write %b", address, write));
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
    apb_pstrb = 4'($urandom);
    transfers++;
    last_waits = waits;
    last_error = error;
    if (waits > longest_waits)
      longest_waits = waits;
    busy = 0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic error);
    transfer(0, address, 32'h0, 4'h0, 0, data, error);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                       output logic error);
    logic [31:0] unused;
    transfer(1, address, data, strobes, 0, unused, error);
  endtask

  // Access held open while the APB side is in reset, where pready must stay low.
  // The caller stands at the falling edge that asserted apb_rst_n.
  task automatic attempt_in_reset(input int cycles);
    while (busy)
      @(negedge apb_clk);
    busy = 1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 12'h000;
    @(negedge apb_clk);
    apb_penable = 1;
    @(negedge apb_clk);
    repeat (cycles) begin
      @(posedge apb_strobe);
      if (apb_pready !== 0) begin
        fail($sformatf("apb_pready %b during APB reset", apb_pready));
      end
    end
    @(negedge apb_clk);
    apb_psel = 0;
    apb_penable = 0;
    busy = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Checked accesses
  // ---------------------------------------------------------------------------

  task automatic read_expect(input logic [11:0] address, input logic [31:0] value, input bit error_expected);
    logic [31:0] data;
    logic        error;
    read(address, data, error);
    if (data !== value || error !== error_expected) begin
      fail($sformatf("APB read %h gave %h pslverr %b, expected %h pslverr %b",
                     address, data, error, value, error_expected));
    end
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobes,
                              input bit error_expected);
    logic error;
    write(address, value, strobes, error);
    if (error !== error_expected) begin
      fail($sformatf("APB write %h of %h gave pslverr %b, expected %b", address, value, error, error_expected));
    end
  endtask

endmodule
