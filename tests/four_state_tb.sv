`timescale 1ns/1ps

module four_state_tb #(
  parameter int LANES = 4
);

  localparam int CORE_RESET_CYCLES = 64;  // and at least 40 ns
  localparam int CFG_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 300;      // core cycles after both resets end
  localparam real CORE_PERIOD = 1.0;
  localparam real CFG_PERIOD = 4.0;

  // DUT PORTS
  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         list_valid;
  logic         list_ready;
  logic [255:0] list_data;
  logic         list_kind;
  logic [13:0]  list_tag;
  logic         list_last;
  logic         req_valid;
  logic         req_ready;
  logic [63:0]  req_data;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic         csr_req;
  logic         csr_write;
  logic [7:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         scan_en;
  logic         scan_mode;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  bfs_checker dut (.*);

  // SCENARIO
  real cfg_phase = 0.37;   // ns, cfg_clk against core_clk
  real cfg_start = 0.0;    // ns, assertion of cfg_rst_n
  bit  ready_level = 1'b1;
  bit  settings_read = 1'b0;

  initial begin
    void'($value$plusargs("cfg_phase=%f", cfg_phase));
    void'($value$plusargs("cfg_start=%f", cfg_start));
    void'($value$plusargs("ready=%b", ready_level));
    settings_read = 1'b1;
  end

  // CLOCKS
  // Both start unknown, so their first change to 0 reaches every latch
  initial begin
    #0.1;
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    wait (settings_read);
    #0.1;
    cfg_clk = 1'b0;
    #(cfg_phase);
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // INPUTS
  // Payloads and scan_in are unknown while nothing is sent, as in a system
  initial begin
    list_valid = 1'b0;
    list_data = 'x;
    list_kind = 1'bx;
    list_tag = 'x;
    list_last = 1'bx;
    csr_req = 1'b0;
    csr_write = 1'bx;
    csr_addr = 'x;
    csr_wdata = 'x;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 'x;
    wait (settings_read);
    req_ready = ready_level;
    res_ready = ready_level;
  end

  // RESETS
  // Each is held low for exactly its minimum length
  localparam real CORE_RESET_NS = CORE_RESET_CYCLES * CORE_PERIOD > 40.0 ? CORE_RESET_CYCLES * CORE_PERIOD : 40.0;
  localparam real CFG_RESET_NS = CFG_RESET_CYCLES * CFG_PERIOD;

  realtime core_released = -1;
  realtime cfg_released = -1;
  int      core_edges_in_reset = 0;
  int      cfg_edges_in_reset = 0;

  initial begin
    core_rst_n = 1'b0;
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
    core_released = $realtime;
  end

  initial begin
    cfg_rst_n = 1'b1;
    wait (settings_read);
    #(cfg_start);
    cfg_rst_n = 1'b0;
    #(CFG_RESET_NS);
    cfg_rst_n = 1'b1;
    cfg_released = $realtime;
  end

  always @(posedge core_clk) if (core_rst_n === 1'b0) core_edges_in_reset++;
  always @(posedge cfg_clk) if (cfg_rst_n === 1'b0) cfg_edges_in_reset++;

  // CHECKS
  // Sampled at each falling edge of core_clk, once both resets have ended
  localparam int CONTROLS = 5;
  localparam int DATA = 3;
  string control_name [CONTROLS] = '{"list_ready", "req_valid", "res_valid", "csr_ack", "scan_out"};
  string data_name [DATA] = '{"req_data", "res_data", "csr_rdata"};
  int    control_first [CONTROLS];
  int    data_first [DATA];
  int    data_idle_unknown [DATA];
  int    cycle = -1;

  function automatic bit control_unknown(int index);
    case (index)
      0: return $isunknown(list_ready);
      1: return $isunknown(req_valid);
      2: return $isunknown(res_valid);
      3: return $isunknown(csr_ack);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  function automatic bit data_valid(int index);
    case (index)
      0: return req_valid === 1'b1;
      1: return res_valid === 1'b1;
      default: return csr_ack === 1'b1;
    endcase
  endfunction

  function automatic bit data_unknown(int index);
    case (index)
      0: return $isunknown(req_data);
      1: return $isunknown(res_data);
      default: return $isunknown(csr_rdata);
    endcase
  endfunction

  initial begin
    foreach (control_first[i]) control_first[i] = -1;
    foreach (data_first[i]) data_first[i] = -1;
    foreach (data_idle_unknown[i]) data_idle_unknown[i] = 0;
  end

  always @(negedge core_clk) begin
    if (core_released >= 0 && cfg_released >= 0) begin
      cycle++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (control_first[i] < 0 && control_unknown(i)) begin
          control_first[i] = cycle;
        end
      end
      for (int i = 0; i < DATA; i++) begin
        if (data_unknown(i)) begin
          if (data_valid(i) && data_first[i] < 0) begin
            data_first[i] = cycle;
          end
          if (!data_valid(i)) begin
            data_idle_unknown[i]++;
          end
        end
      end
    end
  end

  // CONTROL ACCESS
  // One read of ID after the release, so csr_rdata is seen while csr_ack is 1
  logic [31:0] id_value;

  initial begin
    wait (core_released >= 0 && cfg_released >= 0);
    repeat (10) @(posedge cfg_clk);
    csr_write = 1'b0;
    csr_addr = 8'h00;
    csr_wdata = '0;
    csr_req = 1'b1;
    fork
      wait (csr_ack === 1'b1);
      repeat (40) @(posedge cfg_clk);
    join_any
    disable fork;
    #(CFG_PERIOD / 4);
    id_value = csr_rdata;
    @(posedge cfg_clk);
    csr_req = 1'b0;
    csr_write = 1'bx;
    csr_addr = 'x;
    csr_wdata = 'x;
  end

  // REPORT
  initial begin
    wait (core_released >= 0 && cfg_released >= 0);
    $display("core_rst_n released at %0.2f ns after %0d core_clk edges, cfg_rst_n at %0.2f ns after %0d cfg_clk edges",
             core_released, core_edges_in_reset, cfg_released, cfg_edges_in_reset);
    wait (cycle == CHECK_CYCLES);
    for (int i = 0; i < CONTROLS; i++) begin
      if (control_first[i] >= 0) begin
        $display("unknown control output %s at cycle %0d", control_name[i], control_first[i]);
      end
    end
    for (int i = 0; i < DATA; i++) begin
      if (data_first[i] >= 0) begin
        $display("unknown data output %s while valid at cycle %0d", data_name[i], data_first[i]);
      end
      if (data_idle_unknown[i] > 0) begin
        $display("note: %s unknown while not valid in %0d cycles", data_name[i], data_idle_unknown[i]);
      end
    end
    if (id_value !== (32'hBF5C_0000 | LANES)) begin
      $display("ID read as %h, expected %h", id_value, 32'hBF5C_0000 | LANES);
    end
    $display("four_state_tb: done after %0d core cycles", CHECK_CYCLES);
    $finish;
  end

endmodule
