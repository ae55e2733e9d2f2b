// Flushes a random pattern through every scan chain of the dcr_bank netlist and checks each chain's length and content.
`timescale 1ps / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_BITS = 4096;
  localparam int SHIFT_PERIOD = 10000;
  localparam int MIN_COMPARED = 256;  // bits that must agree to accept a length

  // PORTS
  logic        fab0_valid = 0;
  logic        fab1_valid = 0;
  logic [7:0]  fab0_flow = 0;
  logic [7:0]  fab1_flow = 0;
  logic [47:0] fab0_stamp = 0;
  logic [47:0] fab1_stamp = 0;
  logic [31:0] fab0_bytepos = 0;
  logic [31:0] fab1_bytepos = 0;
  logic        map_valid;
  logic [7:0]  map_flow;
  logic [15:0] map_count;
  logic        psel = 0;
  logic        penable = 0;
  logic        pwrite = 0;
  logic [11:0] paddr = 0;
  logic [31:0] pwdata = 0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        ts_sync = 0;
  logic        clk_core = 0;
  logic        clk_ts = 0;
  logic        pclk = 0;
  logic        clk_shift = 0;
  logic        core_rst_n = 1;
  logic        ts_rst_n = 1;
  logic        presetn = 1;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  dcr_bank dut (.*);

  // CLOCKS
  // The periods share a factor of 4 ps with the shift clock, so offsets of 1 to 3 ps keep every edge apart.
  always #(SHIFT_PERIOD / 2) clk_shift = ~clk_shift;

  initial begin
    #1;
    forever #588 clk_core = ~clk_core;
  end

  initial begin
    #2;
    forever #804 clk_ts = ~clk_ts;
  end

  initial begin
    #3;
    forever #(SHIFT_PERIOD / 2) pclk = ~pclk;
  end

  // EXPECTED CHAINS
  string report;
  int    expected_length [CHAINS];
  int    scan_flops;
  int    longest;

  task automatic read_chain_report();
    int    file;
    int    index;
    int    length;
    int    found;
    string line;
    string domain;
    found = 0;
    file = $fopen(report, "r");
    if (file == 0) begin
      $display("FAIL cannot open the chain report %s", report);
      $finish;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d %s %d", index, domain, length) != 3 || index < 0 || index >= CHAINS) begin
        $display("FAIL unparsed chain report line: %s", line);
        $finish;
      end
      expected_length[index] = length;
      found++;
    end
    $fclose(file);
    if (found != CHAINS) begin
      $display("FAIL the chain report lists %0d chains, not %0d", found, CHAINS);
      $finish;
    end
  endtask

  // PATTERN
  bit pattern [CHAINS][MAX_BITS];
  bit observed [CHAINS][MAX_BITS];
  int bits;

  initial begin
    int seed;
    if (!$value$plusargs("chains=%s", report) || !$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("FAIL +chains=REPORT and +scan_flops=COUNT are required");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_chain_report();
    longest = 0;
    foreach (expected_length[chain]) begin
      longest = expected_length[chain] > longest ? expected_length[chain] : longest;
    end
    bits = longest + 2 * MIN_COMPARED;
    if (bits > MAX_BITS) begin
      $display("FAIL chains of %0d flops exceed the bench's %0d bits", longest, MAX_BITS);
      $finish;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < bits; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
    end

    // FUNCTIONAL MODE
    // Twenty shift cycles with test_mode low preset the clock switches and the sequencer.
    repeat (20) @(posedge clk_shift);

    // SHIFT MODE
    // test_mode and scan_en rise together while clk_shift and pclk are low. Each pattern bit is applied 4 ns after a
    // rising edge, and scan_out is sampled 1 ns before the next one.
    @(negedge clk_shift);
    #1000;
    test_mode = 1;
    scan_en = 1;
    for (int bit_index = 0; bit_index < bits; bit_index++) begin
      @(posedge clk_shift);
      #4000;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][bit_index];
      end
      #5000;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][bit_index] = scan_out[chain];
      end
    end
    check_chains();
    $finish;
  end

  // LENGTHS
  // Bit i reaches scan_out after L shift edges, inverted L times because the scan flops have QN only. The first
  // five edges after scan_en rises reach no tree, so bits before index 8 are not compared.
  function automatic bit agrees(int chain, int length, bit inverted);
    for (int bit_index = length + 8; bit_index < bits; bit_index++) begin
      if (observed[chain][bit_index] != (pattern[chain][bit_index - length] ^ inverted)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic check_chains();
    int failures;
    int total;
    int agreeing;
    int measured;
    int wrong_sense;
    failures = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      agreeing = 0;
      measured = -1;
      wrong_sense = -1;
      for (int length = 1; length + 8 + MIN_COMPARED <= bits; length++) begin
        if (agrees(chain, length, 1'(length % 2))) begin
          agreeing++;
          measured = length;
        end else if (agrees(chain, length, 1'((length + 1) % 2))) begin
          wrong_sense = length;
        end
      end
      total += measured > 0 ? measured : 0;
      $display("FIGURE chain %0d expected %0d measured %0d compared %0d", chain, expected_length[chain], measured,
               measured > 0 ? bits - measured - 8 : 0);
      if (wrong_sense > 0) begin
        $display("chain %0d: the pattern comes out after %0d flops with the wrong inversion", chain, wrong_sense);
        failures++;
      end else if (agreeing != 1) begin
        $display("chain %0d: %0d lengths match the flushed pattern", chain, agreeing);
        failures++;
      end else if (measured != expected_length[chain]) begin
        $display("chain %0d: %0d flops, the chain report gives %0d", chain, measured, expected_length[chain]);
        failures++;
      end
    end
    $display("FIGURE chained_flops %0d", total);
    $display("FIGURE scan_flops %0d", scan_flops);
    if (failures || total != scan_flops) begin
      $display("FAIL %0d of %0d chains wrong, %0d of %0d scan flops chained", failures, CHAINS, total, scan_flops);
    end else begin
      $display("PASS %0d chains, %0d scan flops, %0d bits flushed through each", CHAINS, total, bits);
    end
  endtask

endmodule
