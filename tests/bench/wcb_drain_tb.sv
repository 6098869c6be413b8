// Drain trigger testbench

`timescale 1ns/1ps

module wcb_drain_tb;

  localparam int STORE = 0;
  localparam int BARRIER = 2;

  localparam logic [7:0] WATERMARK = 8'h00;
  localparam logic [7:0] AGE_LIMIT = 8'h04;
  localparam logic [7:0] IDLE_LIMIT = 8'h08;

  localparam int AGE_UNITS = 8;
  localparam int AGE_CYCLES = 16 * AGE_UNITS;
  localparam int AGE_SLACK = 40;
  localparam int STREAM_CYCLES = 400;
  localparam int STREAM_BOUND = 150;
  localparam int MAX_CYCLES = 60000;

  typedef struct {
    int          op;
    logic [47:0] addr;
    logic [127:0] data;
    logic [15:0] be;
    int          id;
  } store_t;

  string test_name;
  real period_ns;
  real core_high_ns;
  int cycle;
  int errors;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    core_high_ns = real'(longint'(period_ns * 500.0 - 0.4999)) / 1000.0;
    forever begin
      #(period_ns - core_high_ns) clk_core = 1'b1;
      #(core_high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    #1.7;
    forever begin
      #5.0 clk_cfg = 1'b1;
      #5.0 clk_cfg = 1'b0;
    end
  end

  // Ports
  logic         scan_en = 1'b0;
  logic [20:0]  scan_in = '0;
  logic [20:0]  scan_out;

  logic [3:0]   st_valid = '0;
  logic [3:0]   st_ready;
  logic [1:0]   st_op [4];
  logic [47:0]  st_addr [4];
  logic [127:0] st_data [4];
  logic [15:0]  st_be [4];

  logic         snp_req_ready;
  logic         snp_rsp_valid;
  logic [7:0]   snp_rsp_txnid;
  logic         snp_rsp_pending;

  logic [1:0]   l2_wr_valid;
  logic [1:0]   l2_wr_ready = '0;
  logic [42:0]  l2_wr_addr [2];
  logic [255:0] l2_wr_data [2];
  logic [31:0]  l2_wr_be [2];
  logic [7:0]   l2_wr_txnid [2];
  logic [1:0]   l2_comp_valid = '0;
  logic [1:0]   l2_comp_ready;
  logic [7:0]   l2_comp_txnid [2];

  logic [3:0]   inv_valid;
  logic [3:0]   inv_ready = '0;
  logic [1:0]   inv_op [4];
  logic [41:0]  inv_addr [4];

  logic         cfg_req = 1'b0;
  logic         cfg_ack;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [31:0]  cfg_rdata;

  initial begin
    for (int c = 0; c < 4; c++) begin
      st_op[c] = '0;
      st_addr[c] = '0;
      st_data[c] = '0;
      st_be[c] = '0;
    end
    l2_comp_txnid[0] = '0;
    l2_comp_txnid[1] = '0;
  end

  wcb_top dut (
    .clk_core        (clk_core),
    .clk_cfg         (clk_cfg),
    .rst_core_n      (rst_core_n),
    .rst_cfg_n       (rst_cfg_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .st0_valid       (st_valid[0]),
    .st0_ready       (st_ready[0]),
    .st0_op          (st_op[0]),
    .st0_addr        (st_addr[0]),
    .st0_data        (st_data[0]),
    .st0_be          (st_be[0]),
    .st1_valid       (st_valid[1]),
    .st1_ready       (st_ready[1]),
    .st1_op          (st_op[1]),
    .st1_addr        (st_addr[1]),
    .st1_data        (st_data[1]),
    .st1_be          (st_be[1]),
    .st2_valid       (st_valid[2]),
    .st2_ready       (st_ready[2]),
    .st2_op          (st_op[2]),
    .st2_addr        (st_addr[2]),
    .st2_data        (st_data[2]),
    .st2_be          (st_be[2]),
    .st3_valid       (st_valid[3]),
    .st3_ready       (st_ready[3]),
    .st3_op          (st_op[3]),
    .st3_addr        (st_addr[3]),
    .st3_data        (st_data[3]),
    .st3_be          (st_be[3]),
    .snp_req_valid   (1'b0),
    .snp_req_ready   (snp_req_ready),
    .snp_req_op      (1'b0),
    .snp_req_addr    (42'd0),
    .snp_req_txnid   (8'd0),
    .snp_rsp_valid   (snp_rsp_valid),
    .snp_rsp_ready   (1'b1),
    .snp_rsp_txnid   (snp_rsp_txnid),
    .snp_rsp_pending (snp_rsp_pending),
    .l2_wr0_valid    (l2_wr_valid[0]),
    .l2_wr0_ready    (l2_wr_ready[0]),
    .l2_wr0_addr     (l2_wr_addr[0]),
    .l2_wr0_data     (l2_wr_data[0]),
    .l2_wr0_be       (l2_wr_be[0]),
    .l2_wr0_txnid    (l2_wr_txnid[0]),
    .l2_comp0_valid  (l2_comp_valid[0]),
    .l2_comp0_ready  (l2_comp_ready[0]),
    .l2_comp0_txnid  (l2_comp_txnid[0]),
    .l2_wr1_valid    (l2_wr_valid[1]),
    .l2_wr1_ready    (l2_wr_ready[1]),
    .l2_wr1_addr     (l2_wr_addr[1]),
    .l2_wr1_data     (l2_wr_data[1]),
    .l2_wr1_be       (l2_wr_be[1]),
    .l2_wr1_txnid    (l2_wr_txnid[1]),
    .l2_comp1_valid  (l2_comp_valid[1]),
    .l2_comp1_ready  (l2_comp_ready[1]),
    .l2_comp1_txnid  (l2_comp_txnid[1]),
    .inv0_valid      (inv_valid[0]),
    .inv0_ready      (inv_ready[0]),
    .inv0_op         (inv_op[0]),
    .inv0_addr       (inv_addr[0]),
    .inv1_valid      (inv_valid[1]),
    .inv1_ready      (inv_ready[1]),
    .inv1_op         (inv_op[1]),
    .inv1_addr       (inv_addr[1]),
    .inv2_valid      (inv_valid[2]),
    .inv2_ready      (inv_ready[2]),
    .inv2_op         (inv_op[2]),
    .inv2_addr       (inv_addr[2]),
    .inv3_valid      (inv_valid[3]),
    .inv3_ready      (inv_ready[3]),
    .inv3_op         (inv_op[3]),
    .inv3_addr       (inv_addr[3]),
    .cfg_req         (cfg_req),
    .cfg_ack         (cfg_ack),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata)
  );

  // Bookkeeping
  store_t core_queue [4][$];
  int next_id;
  int accepted_at [int];
  byte unsigned stored [longint];
  int stored_at [longint];
  int written_at [longint];
  int first_write [longint];
  int writes_seen;
  int writes_done;
  int write_queue [2][$];
  bit hold_completions;
  bit hold_writes;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic logic [47:0] line_address(int bank, int tag);
    return {24'h5A0000 + 24'(tag), 16'd0, 2'(bank), 6'd0};
  endfunction

  function automatic void push(int core, int op, logic [47:0] addr, logic [127:0] data, logic [15:0] be);
    store_t s;
    s.op = op;
    s.addr = addr;
    s.data = data;
    s.be = be;
    s.id = next_id++;
    core_queue[core].push_back(s);
  endfunction

  // Record a store the cycle it is accepted
  function automatic void store_accepted(store_t s);
    longint address;
    accepted_at[s.id] = cycle;
    if (s.op != STORE) begin
      return;
    end
    for (int i = 0; i < 16; i++) begin
      if (s.be[i]) begin
        address = longint'({s.addr[47:4], 4'(i)});
        stored[address] = s.data[8 * i +: 8];
        stored_at[address] = cycle;
      end
    end
    if (!first_write.exists(longint'(s.addr[47:6]))) begin
      first_write[longint'(s.addr[47:6])] = -1;
    end
  endfunction

  // Check a row write against the bytes stored. Every store of a byte in
  // these tests carries the same value, so the last one stored is expected.
  function automatic void write_taken(int channel);
    longint row;
    longint line;
    longint address;
    row = longint'(l2_wr_addr[channel]);
    line = row >> 1;
    writes_seen++;
    if (l2_wr_addr[channel][1] !== channel[0]) begin
      fail($sformatf("row %h written on channel %0d", row, channel));
    end
    if (l2_wr_be[channel] == 32'd0) begin
      fail($sformatf("row %h written with no byte enabled", row));
    end
    for (int i = 0; i < 32; i++) begin
      address = (row << 5) + longint'(i);
      if (l2_wr_be[channel][i]) begin
        if (!stored.exists(address)) begin
          fail($sformatf("row %h enables byte %0d, which was never stored", row, i));
        end else if (l2_wr_data[channel][8 * i +: 8] !== stored[address]) begin
          fail($sformatf("row %h byte %0d is %h, stored %h", row, i, l2_wr_data[channel][8 * i +: 8],
                         stored[address]));
        end
        written_at[address] = cycle;
      end
    end
    if (first_write.exists(line) && first_write[line] < 0) begin
      first_write[line] = cycle;
    end
    write_queue[channel].push_back(l2_wr_txnid[channel]);
  endfunction

  // clk_core cycle: monitors, then drivers
  always @(posedge clk_core) begin
    cycle++;
    for (int c = 0; c < 4; c++) begin
      if (st_valid[c] && st_ready[c]) begin
        store_accepted(core_queue[c].pop_front());
      end
    end
    for (int w = 0; w < 2; w++) begin
      if (l2_wr_valid[w] && l2_wr_ready[w]) begin
        write_taken(w);
      end
      if (l2_comp_valid[w] && l2_comp_ready[w]) begin
        writes_done++;
        void'(write_queue[w].pop_front());
      end
    end

    for (int c = 0; c < 4; c++) begin
      if (core_queue[c].size() > 0 && rst_core_n) begin
        st_valid[c] <= 1'b1;
        st_op[c] <= 2'(core_queue[c][0].op);
        st_addr[c] <= core_queue[c][0].addr;
        st_data[c] <= core_queue[c][0].data;
        st_be[c] <= core_queue[c][0].be;
      end else begin
        st_valid[c] <= 1'b0;
      end
    end
    for (int w = 0; w < 2; w++) begin
      if (!hold_completions && write_queue[w].size() > 0 && rst_core_n) begin
        l2_comp_valid[w] <= 1'b1;
        l2_comp_txnid[w] <= 8'(write_queue[w][0]);
      end else begin
        l2_comp_valid[w] <= 1'b0;
      end
    end
    l2_wr_ready <= {2{rst_core_n && !hold_writes}};
    inv_ready <= {4{rst_core_n}};

    if (cycle > MAX_CYCLES) begin
      fail($sformatf("watchdog: the run passed %0d cycles", MAX_CYCLES));
      finish();
    end
  end

  task automatic tick(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Wait until every queued store has been accepted
  task automatic wait_cores(int limit = 2000);
    int start;
    start = cycle;
    while ((core_queue[0].size() + core_queue[1].size() + core_queue[2].size() + core_queue[3].size()) > 0) begin
      if (cycle - start > limit) begin
        fail("stores were not accepted in time");
        finish();
      end
      tick(1);
    end
  endtask

  // Count the bytes stored since their last write
  function automatic int unwritten();
    int count;
    count = 0;
    foreach (stored_at[address]) begin
      if (!written_at.exists(address) || written_at[address] < stored_at[address]) begin
        count++;
      end
    end
    return count;
  endfunction

  // Wait until every stored byte is written and every write completed
  task automatic wait_quiet(int limit = 3000);
    int start;
    start = cycle;
    while (unwritten() > 0 || writes_done != writes_seen || l2_wr_valid != 2'b00) begin
      if (cycle - start > limit) begin
        fail($sformatf("%0d bytes unwritten and %0d writes open", unwritten(), writes_seen - writes_done));
        finish();
      end
      tick(1);
    end
    tick(10);
  endtask

  // Run one register access, four-phase on clk_cfg
  task automatic register_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] result);
    int start;
    @(posedge clk_cfg);
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_req <= 1'b1;
    start = cycle;
    do begin
      @(posedge clk_cfg);
      if (cycle - start > 5000) begin
        fail($sformatf("no acknowledge for register %h", address));
        finish();
      end
    end while (cfg_ack !== 1'b1);
    result = cfg_rdata;
    cfg_req <= 1'b0;
    do begin
      @(posedge clk_cfg);
    end while (cfg_ack !== 1'b0);
  endtask

  task automatic set_drain_limits(int watermark, int age, int idle);
    logic [31:0] result;
    register_access(1, WATERMARK, 32'(watermark), result);
    register_access(1, AGE_LIMIT, 32'(age), result);
    register_access(1, IDLE_LIMIT, 32'(idle), result);
    register_access(0, AGE_LIMIT, 32'd0, result);
    if (result !== 32'(age)) begin
      fail($sformatf("AGE_LIMIT reads %h after a write of %h", result, age));
    end
  endtask

  // Reset both domains and wait for the store ports
  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #60.0;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    for (int limit = 0; st_ready !== 4'hF; limit++) begin
      if (limit > 200) begin
        fail("store ports not ready after the reset");
        finish();
      end
      tick(1);
    end
  endtask

  // A lone entry of the open epoch drains when its age reaches AGE_LIMIT
  task automatic test_age();
    int tag;
    int accepted;
    int waited;
    int shortest;
    int longest;
    logic [47:0] lone [4];

    set_drain_limits(63, AGE_UNITS, 255);
    tag = 0;
    shortest = 1 << 30;
    longest = 0;
    for (int place = 0; place < 32; place++) begin
      $display("PHASE age: %0d waiting entries a bank, then a lone line in entry %0d", place, place);

      // Fill the entries below the lone one and drain them with completions held
      hold_completions = 1;
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < place; i++) begin
          push(b, STORE, line_address(b, tag++), {$urandom, $urandom, $urandom, $urandom}, 16'hFFFF);
        end
      end
      wait_cores();
      tick(12);
      push(0, BARRIER, 48'd0, '0, '0);
      wait_cores();
      waited = 0;
      while (writes_seen < writes_done + 4 * place) begin
        if (waited++ > 1000) begin
          fail($sformatf("%0d of %0d lines were written after the barrier", writes_seen - writes_done, 4 * place));
          finish();
        end
        tick(1);
      end

      // Store the lone lines, then let the completions return
      for (int b = 0; b < 4; b++) begin
        lone[b] = line_address(b, tag++) | 48'h10;
        push(b, STORE, lone[b], {$urandom, $urandom, $urandom, $urandom}, 16'hFFFF);
      end
      wait_cores();
      tick(8);
      hold_completions = 0;

      waited = 0;
      while (waited < AGE_CYCLES + AGE_SLACK + 20) begin
        tick(1);
        waited++;
      end
      for (int b = 0; b < 4; b++) begin
        accepted = accepted_at[next_id - 4 + b];
        waited = first_write[longint'(lone[b][47:6])] - accepted;
        if (first_write[longint'(lone[b][47:6])] < 0) begin
          fail($sformatf("line %h, alone in entry %0d of bank %0d, was not written within %0d cycles, AGE_LIMIT is %0d",
                         lone[b][47:6], place, b, AGE_CYCLES + AGE_SLACK, AGE_UNITS));
        end else if (waited < AGE_CYCLES || waited > AGE_CYCLES + AGE_SLACK) begin
          fail($sformatf("line %h, alone in entry %0d of bank %0d, was written %0d cycles after its store, AGE_LIMIT is %0d",
                         lone[b][47:6], place, b, waited, AGE_UNITS));
        end else begin
          shortest = (waited < shortest) ? waited : shortest;
          longest = (waited > longest) ? waited : longest;
        end
      end
      wait_quiet();
    end
    $display("STEP lone lines written %0d to %0d cycles after their stores, %0d to %0d allowed",
             shortest, longest, AGE_CYCLES, AGE_CYCLES + AGE_SLACK);
  endtask

  // Two closed epochs drain while another bank takes a store every cycle
  task automatic test_stream();
    int tag;
    int released;
    int waited;
    int drain_bank;
    logic [47:0] first_line;
    logic [47:0] second_line;
    logic [41:0] busy_line;
    logic [127:0] data;

    set_drain_limits(63, 255, 255);
    tag = 1000;
    for (int busy_bank = 0; busy_bank < 4; busy_bank++) begin
      drain_bank = (busy_bank + 1) % 4;
      $display("PHASE stream: bank %0d takes a store every cycle, two closed epochs drain from bank %0d", busy_bank, drain_bank);

      // Close two epochs of one line each while the L2 takes no write
      hold_writes = 1;
      first_line = line_address(drain_bank, tag++);
      second_line = line_address(drain_bank, tag++);
      push(0, STORE, first_line, {$urandom, $urandom, $urandom, $urandom}, 16'hFFFF);
      push(0, BARRIER, 48'd0, '0, '0);
      push(0, STORE, second_line, {$urandom, $urandom, $urandom, $urandom}, 16'hFFFF);
      push(0, BARRIER, 48'd0, '0, '0);
      wait_cores();
      tick(4);

      // Keep every port on one line of the busy bank, then open the L2
      data = {$urandom, $urandom, $urandom, $urandom};
      busy_line = line_address(busy_bank, tag++) >> 6;
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < STREAM_CYCLES / 4 + 8; i++) begin
          push(c, STORE, {busy_line, 6'(16 * (c % 2))}, data, 16'hFFFF);
        end
      end
      tick(40);
      hold_writes = 0;
      released = cycle;

      waited = 0;
      while (first_write[longint'(second_line[47:6])] < 0 && waited < STREAM_CYCLES) begin
        tick(1);
        waited++;
      end
      if (first_write[longint'(second_line[47:6])] < 0) begin
        fail($sformatf("line %h of a closed epoch was not written %0d cycles after the L2 opened, while bank %0d took stores",
                       second_line[47:6], waited, busy_bank));
      end else if (first_write[longint'(second_line[47:6])] - released > STREAM_BOUND) begin
        fail($sformatf("line %h of a closed epoch was written %0d cycles after the L2 opened, while bank %0d took stores",
                       second_line[47:6], first_write[longint'(second_line[47:6])] - released, busy_bank));
      end else if (core_queue[1].size() == 0) begin
        fail("the stream ended before the closed epoch drained, so the case was not exercised");
      end else begin
        $display("STEP cycle %0d: line %h written %0d cycles after the L2 opened, %0d stores still queued", cycle,
                 second_line[47:6], first_write[longint'(second_line[47:6])] - released,
                 core_queue[0].size() + core_queue[1].size() + core_queue[2].size() + core_queue[3].size());
      end

      wait_cores();
      push(0, BARRIER, 48'd0, '0, '0);
      wait_cores();
      wait_quiet();
    end
  endtask

  function automatic void finish();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "age";
    end
    $display("PHASE %s: clk_core period %.3f ns", test_name, period_ns);
    reset_all();
    case (test_name)
      "age": test_age();
      "stream": test_stream();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    push(0, BARRIER, 48'd0, '0, '0);
    wait_cores();
    wait_quiet();
    $display("STEP cycle %0d: %0d rows written", cycle, writes_seen);
    finish();
  end

endmodule
