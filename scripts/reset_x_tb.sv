// Control outputs of the cluster from a four-state start, through both resets and after them.
module reset_x_tb;

  // PORTS
  logic         fill0_valid, fill1_valid, fill2_valid, fill3_valid, fill4_valid, fill5_valid, fill6_valid, fill7_valid;
  logic [255:0] fill0_data, fill1_data, fill2_data, fill3_data, fill4_data, fill5_data, fill6_data, fill7_data;
  logic [23:0]  fill0_row, fill1_row, fill2_row, fill3_row, fill4_row, fill5_row, fill6_row, fill7_row;
  logic [1:0]   fill0_operand, fill1_operand, fill2_operand, fill3_operand, fill4_operand, fill5_operand, fill6_operand, fill7_operand;
  logic [5:0]   fill0_beat, fill1_beat, fill2_beat, fill3_beat, fill4_beat, fill5_beat, fill6_beat, fill7_beat;
  logic         fill0_ready, fill1_ready, fill2_ready, fill3_ready, fill4_ready, fill5_ready, fill6_ready, fill7_ready;
  logic         wb0_valid, wb1_valid, wb2_valid, wb3_valid, wb4_valid, wb5_valid, wb6_valid, wb7_valid;
  logic [127:0] wb0_data, wb1_data, wb2_data, wb3_data, wb4_data, wb5_data, wb6_data, wb7_data;
  logic [23:0]  wb0_row, wb1_row, wb2_row, wb3_row, wb4_row, wb5_row, wb6_row, wb7_row;
  logic [1:0]   wb0_operand, wb1_operand, wb2_operand, wb3_operand, wb4_operand, wb5_operand, wb6_operand, wb7_operand;
  logic [6:0]   wb0_beat, wb1_beat, wb2_beat, wb3_beat, wb4_beat, wb5_beat, wb6_beat, wb7_beat;
  logic         wb0_ready, wb1_ready, wb2_ready, wb3_ready, wb4_ready, wb5_ready, wb6_ready, wb7_ready;
  logic         cmd_valid;
  logic [63:0]  cmd_data;
  logic         cmd_ready;
  logic         sts_valid;
  logic [31:0]  sts_data;
  logic         sts_ready;
  logic         ring_in_valid;
  logic [45:0]  ring_in_data;
  logic         ring_out_valid;
  logic [45:0]  ring_out_data;
  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en;
  logic         test_mode;
  logic [71:0]  scan_in;
  logic [71:0]  scan_out;

  opu_cluster u_cluster (.*);

  always #588 core_clk = !core_clk;
  always #5000 ring_clk = !ring_clk;

  // INPUTS
  // Every input is known from time 0, except one named by +x_input, which stays X.
  string x_input = "";

  initial begin
    {fill0_valid, fill1_valid, fill2_valid, fill3_valid, fill4_valid, fill5_valid, fill6_valid, fill7_valid} = '0;
    {fill0_data, fill1_data, fill2_data, fill3_data, fill4_data, fill5_data, fill6_data, fill7_data} = '0;
    {fill0_row, fill1_row, fill2_row, fill3_row, fill4_row, fill5_row, fill6_row, fill7_row} = '0;
    {fill0_operand, fill1_operand, fill2_operand, fill3_operand, fill4_operand, fill5_operand, fill6_operand, fill7_operand} = '0;
    {fill0_beat, fill1_beat, fill2_beat, fill3_beat, fill4_beat, fill5_beat, fill6_beat, fill7_beat} = '0;
    {wb0_ready, wb1_ready, wb2_ready, wb3_ready, wb4_ready, wb5_ready, wb6_ready, wb7_ready} = '1;
    cmd_valid = 1'b0;
    cmd_data = '0;
    sts_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    void'($value$plusargs("x_input=%s", x_input));
    case (x_input)
      "":              ;
      "cmd_valid":     cmd_valid = 1'bx;
      "sts_ready":     sts_ready = 1'bx;
      "ring_in_valid": ring_in_valid = 1'bx;
      "wb0_ready":     wb0_ready = 1'bx;
      "fill0_valid":   fill0_valid = 1'bx;
      "scan_en":       scan_en = 1'bx;
      "test_mode":     test_mode = 1'bx;
      default:         $display("unknown +x_input=%s, every input is known", x_input);
    endcase
  end

  // RESETS
  // Both are low from time 0. Each is released on its own time, given in ns by a plusarg. The
  // shortest legal hold is 80 ns (8 ring_clk cycles, 68 core_clk cycles).
  int core_release_ns = 80;
  int ring_release_ns = 80;
  int check_cycles = 3000;

  initial begin
    void'($value$plusargs("core_release_ns=%d", core_release_ns));
    void'($value$plusargs("ring_release_ns=%d", ring_release_ns));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    fork
      #(longint'(core_release_ns) * 1000) core_rst_n = 1'b1;
      #(longint'(ring_release_ns) * 1000) ring_rst_n = 1'b1;
    join
  end

  // ASSERTIONS OF THE RTL
  // They are held off for the first edges, in which the reset pipelines are still unknown,
  // because an unknown reset does not disable them. Any that fires later fails the run.
  initial begin
    $assertoff(0, u_cluster);
    repeat (4) @(posedge core_clk);
    $asserton(0, u_cluster);
  end

  // CHECKS
  // Sampled on every falling edge of core_clk, away from both clocks' rising edges. A domain
  // in reset must hold its handshake outputs at 0, a released one must drive them known.
  // From settle_cycles after both releases, with no command, beat or ring word given, the core
  // outputs must also stay at their idle levels: cmd_ready high (credits free, no step in
  // flight), fill_ready low (no partition armed), wb_valid and sts_valid low. A known but
  // wrong level counts there, so an unknown input that the simulator's case and if statements
  // turn into a known branch still fails the run when it changes what the cluster does.
  logic [7:0] fill_ready;
  logic [7:0] wb_valid;
  logic [3:0] core_handshake;

  assign fill_ready = {fill7_ready, fill6_ready, fill5_ready, fill4_ready, fill3_ready, fill2_ready, fill1_ready, fill0_ready};
  assign wb_valid = {wb7_valid, wb6_valid, wb5_valid, wb4_valid, wb3_valid, wb2_valid, wb1_valid, wb0_valid};
  assign core_handshake = {|fill_ready, |wb_valid, cmd_ready, sts_valid};

  int    reset_checks = 0;
  int    reset_faults = 0;
  int    run_checks = 0;
  int    run_unknown = 0;
  int    cycles_after = 0;
  int    settle_cycles = 200;
  int    idle_checks = 0;
  int    idle_faults = 0;
  string first_fault = "";
  string first_idle_fault = "";

  function automatic int unknown_bits(input logic [71:0] bits);
    int count;
    count = 0;
    foreach (bits[i]) begin
      count += int'($isunknown(bits[i]));
    end
    return count;
  endfunction

  always @(negedge core_clk) begin
    int faults;
    int unknown;
    faults = 0;
    unknown = unknown_bits(72'(scan_out));
    run_checks += 72;

    if (!core_rst_n) begin
      reset_checks += 18;
      faults += 18 - int'(fill_ready === 8'd0) * 8 - int'(wb_valid === 8'd0) * 8
                - int'(cmd_ready === 1'b0) - int'(sts_valid === 1'b0);
    end else begin
      run_checks += 18;
      unknown += unknown_bits(72'(fill_ready)) + unknown_bits(72'(wb_valid))
                 + unknown_bits(72'(cmd_ready)) + unknown_bits(72'(sts_valid));
    end
    if (!ring_rst_n) begin
      reset_checks++;
      faults += int'(ring_out_valid !== 1'b0);
    end else begin
      run_checks++;
      unknown += unknown_bits(72'(ring_out_valid));
    end

    reset_faults += faults;
    run_unknown += unknown;
    if (((faults != 0) || (unknown != 0)) && (first_fault == "")) begin
      first_fault = $sformatf("at %0t ps: fill_ready %b wb_valid %b cmd_ready %b sts_valid %b ring_out_valid %b",
                              $time, fill_ready, wb_valid, cmd_ready, sts_valid, ring_out_valid);
    end

    if (core_rst_n && ring_rst_n) begin
      cycles_after++;
    end
    if (cycles_after > settle_cycles) begin
      int wrong;
      wrong = int'(cmd_ready !== 1'b1) + int'(sts_valid !== 1'b0);
      foreach (fill_ready[i]) begin
        wrong += int'(fill_ready[i] !== 1'b0) + int'(wb_valid[i] !== 1'b0);
      end
      idle_checks += 18;
      idle_faults += wrong;
      if ((wrong != 0) && (first_idle_fault == "")) begin
        first_idle_fault = $sformatf("at %0t ps: fill_ready %b wb_valid %b cmd_ready %b sts_valid %b",
                                     $time, fill_ready, wb_valid, cmd_ready, sts_valid);
      end
    end
    if (cycles_after == check_cycles) begin
      $display("start from X, core reset released at %0d ns, ring reset at %0d ns (shortest legal hold 80 ns), input left X: %s",
               core_release_ns, ring_release_ns, (x_input == "") ? "none" : x_input);
      $display("in reset: %0d handshake checks, %0d not 0", reset_checks, reset_faults);
      $display("released: %0d checks, %0d unknown, %0d core_clk cycles after both releases",
               run_checks, run_unknown, cycles_after);
      $display("idle: %0d checks from %0d cycles after both releases, %0d not at the idle level",
               idle_checks, settle_cycles, idle_faults);
      if (first_fault != "") begin
        $display("first fault %s", first_fault);
      end
      if (first_idle_fault != "") begin
        $display("first idle fault %s", first_idle_fault);
      end
      if ((reset_faults == 0) && (run_unknown == 0) && (idle_faults == 0) && (idle_checks > 0)) begin
        $display("PASS reset X check: %0d checks, 0 faults", reset_checks + run_checks + idle_checks);
      end else begin
        $display("FAIL reset X check: %0d faults in reset, %0d unknown bits after release, %0d idle checks with %0d off the idle level",
                 reset_faults, run_unknown, idle_checks, idle_faults);
      end
      $finish;
    end
  end

endmodule
