// lagcorr testbench
`timescale 1ns/1ps

module lagcorr_tb;

  localparam int OPS_MAX = 8192;
  localparam int BLOCK_WORDS = 256;
  localparam int BLOCKS_MAX = 96;
  localparam int FRAME_WORDS = 2048;
  localparam int FRAMES_MAX = 16;
  localparam int JOBS = 256;
  localparam int INPUT_BLOCK_CYCLES = 4907;
  localparam int ERRORS_MAX = 10;

  // operation codes, as tests/cases/generate.py writes them
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_NOTE = 8'h01;
  localparam logic [7:0] OP_WAIT = 8'h02;
  localparam logic [7:0] OP_EPOCH = 8'h03;
  localparam logic [7:0] OP_AT = 8'h04;
  localparam logic [7:0] OP_WATCHDOG = 8'h05;
  localparam logic [7:0] OP_PUSH = 8'h10;
  localparam logic [7:0] OP_PUSH_WAIT = 8'h11;
  localparam logic [7:0] OP_WRITE = 8'h20;
  localparam logic [7:0] OP_READ = 8'h21;
  localparam logic [7:0] OP_POLL = 8'h22;
  localparam logic [7:0] OP_WRITE_READ = 8'h23;
  localparam logic [7:0] OP_READ_PAIR = 8'h24;
  localparam logic [7:0] OP_WRITE_PAIR = 8'h25;
  localparam logic [7:0] OP_ADDR_PAIR = 8'h26;
  localparam logic [7:0] OP_WATCH = 8'h27;
  localparam logic [7:0] OP_READY = 8'h30;
  localparam logic [7:0] OP_WAIT_WORD = 8'h31;
  localparam logic [7:0] OP_FRAMES = 8'h32;
  localparam logic [7:0] OP_FRAMES_TOTAL = 8'h33;
  localparam logic [7:0] OP_MEASURE = 8'h34;
  localparam logic [7:0] OP_STALL = 8'h35;
  localparam logic [7:0] OP_CORE_RESET = 8'h40;
  localparam logic [7:0] OP_CORE_RELEASE = 8'h41;
  localparam logic [7:0] OP_AXI_RESET = 8'h42;
  localparam logic [7:0] OP_AXI_RELEASE = 8'h43;
  localparam logic [7:0] OP_IRQ = 8'h44;
  localparam logic [7:0] OP_TEST_MODE = 8'h45;

  localparam logic [7:0] VIS_DATA = 8'h2C;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ports
  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;
  logic smp_valid;
  logic smp_frame;
  logic [63:0] smp_data;
  logic vis_valid;
  logic vis_ready;
  logic [31:0] vis_data;
  logic vis_last;
  logic [7:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [7:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic irq;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  lagcorr dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .smp_valid(smp_valid),
    .smp_frame(smp_frame),
    .smp_data(smp_data),
    .vis_valid(vis_valid),
    .vis_ready(vis_ready),
    .vis_data(vis_data),
    .vis_last(vis_last),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [127:0] ops [0:OPS_MAX-1];
  logic [63:0] blocks [0:BLOCKS_MAX*BLOCK_WORDS-1];
  logic [31:0] expected [0:FRAMES_MAX*FRAME_WORDS-1];

  string test_name = "workload";
  real period_ns = 8.696;
  bit started = 1'b0;
  bit checking = 1'b0;
  int errors = 0;
  int cycle = 0;
  int watchdog = 0;
  int epoch = 0;
  int seed = 0;
  int measured = 0;
  int interval_max = 0;
  bit report_figure = 1'b0;

  task automatic finish_run();
    if (report_figure && measured > 0)
      $display("FIGURE block_cycles %0d", interval_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string text);
    errors++;
    $display("ERROR [%0d] %s: %s", cycle, test_name, text);
    if (errors >= ERRORS_MAX) begin
      $display("[%0d] %s: stopping after %0d errors", cycle, test_name, errors);
      finish_run();
    end
  endtask

  // clocks with aligned rising edges
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    wait (started);
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // inputs change a tenth of a period after the rising edge
  task automatic clk_step();
    @(posedge clk);
    #(period_ns * 0.1);
  endtask

  task automatic aclk_step();
    @(posedge aclk);
    #(period_ns * 0.1);
  endtask

  always @(posedge clk)
    if (watchdog > 0 && cycle > watchdog) begin
      fail($sformatf("watchdog: the run passed %0d cycles", watchdog));
      finish_run();
    end

  // port values sampled half a clk period before each rising edge
  logic port_vis_valid = 1'b0;
  logic port_vis_ready = 1'b0;
  logic port_vis_last = 1'b0;
  logic [31:0] port_vis_data = 32'd0;
  logic port_rst_n = 1'b1;
  logic port_aresetn = 1'b1;
  logic port_awvalid = 1'b0;
  logic port_awready = 1'b0;
  logic port_wvalid = 1'b0;
  logic port_wready = 1'b0;
  logic port_bvalid = 1'b0;
  logic port_bready = 1'b0;
  logic [1:0] port_bresp = 2'b00;
  logic port_arvalid = 1'b0;
  logic port_arready = 1'b0;
  logic port_rvalid = 1'b0;
  logic port_rready = 1'b0;
  logic [1:0] port_rresp = 2'b00;
  logic [31:0] port_rdata = 32'd0;
  logic port_irq = 1'b0;

  always @(negedge clk) begin
    port_vis_valid = vis_valid;
    port_vis_ready = vis_ready;
    port_vis_last = vis_last;
    port_vis_data = vis_data;
    port_rst_n = rst_n;
    port_aresetn = aresetn;
    port_awvalid = s_axi_awvalid;
    port_awready = s_axi_awready;
    port_wvalid = s_axi_wvalid;
    port_wready = s_axi_wready;
    port_bvalid = s_axi_bvalid;
    port_bready = s_axi_bready;
    port_bresp = s_axi_bresp;
    port_arvalid = s_axi_arvalid;
    port_arready = s_axi_arready;
    port_rvalid = s_axi_rvalid;
    port_rready = s_axi_rready;
    port_rresp = s_axi_rresp;
    port_rdata = s_axi_rdata;
    port_irq = irq;
  end

  // sample pusher
  int job_block [0:JOBS-1];
  int job_first [0:JOBS-1];
  int job_count [0:JOBS-1];
  int job_flags [0:JOBS-1];
  int job_gap [0:JOBS-1];
  int job_start [0:JOBS-1];
  int job_head = 0;
  int job_tail = 0;
  int push_block = 0;
  int push_index = 0;
  int push_number = 0;
  int push_left = 0;
  int push_flags = 0;
  int push_gap = 0;
  int push_pause = 0;
  int push_mark = -1;

  function automatic bit pusher_busy();
    return push_left > 0 || push_pause > 0 || job_head != job_tail;
  endfunction

  // edge of the first word, counted from the marked job's last word when flag 3 is set
  function automatic int job_due(input int slot);
    return job_flags[slot][3] ? push_mark + job_gap[slot] : job_start[slot];
  endfunction

  task automatic enqueue(input int block, input int first, input int count, input int flags,
                         input int gap, input int start);
    int slot;
    slot = job_tail % JOBS;
    job_block[slot] = block;
    job_first[slot] = first;
    job_count[slot] = count;
    job_flags[slot] = flags;
    job_gap[slot] = gap;
    job_start[slot] = start;
    job_tail = job_tail + 1;
  endtask

  initial begin
    smp_valid = 1'b0;
    smp_frame = 1'b0;
    smp_data = 64'd0;
    forever begin
      clk_step();
      if (push_left == 0 && job_head != job_tail && cycle + 1 >= job_due(job_head % JOBS)) begin
        push_block = job_block[job_head % JOBS];
        push_index = job_first[job_head % JOBS];
        push_left = job_count[job_head % JOBS];
        push_flags = job_flags[job_head % JOBS];
        push_gap = push_flags[3] ? 0 : job_gap[job_head % JOBS];

        // a timed push that starts late would test another edge
        if (push_flags[3]) begin
          if (cycle + 1 != job_due(job_head % JOBS))
            fail($sformatf("push of block %0d due at edge %0d starts at edge %0d", push_block,
                           job_due(job_head % JOBS), cycle + 1));
          else
            $display("[%0d] %s: push of block %0d starts at edge %0d, %0d edges after the mark", cycle, test_name,
                     push_block, cycle + 1, job_gap[job_head % JOBS]);
        end
        push_number = 0;
        job_head = job_head + 1;
      end
      if (push_pause == 0 && push_left > 0) begin
        smp_valid = 1'b1;
        smp_frame = push_flags[1] || (push_flags[0] && push_number == 0);
        smp_data = blocks[push_block * BLOCK_WORDS + push_index];
        push_index = (push_index + 1) % BLOCK_WORDS;
        push_number = push_number + 1;
        push_left = push_left - 1;
        if (push_left == 0 && push_flags[2])
          push_mark = cycle + 1;
        if (push_gap == -1)
          push_pause = (push_number * INPUT_BLOCK_CYCLES) / BLOCK_WORDS
                     - ((push_number - 1) * INPUT_BLOCK_CYCLES) / BLOCK_WORDS - 1;
        else
          push_pause = push_gap;
      end else begin
        smp_valid = 1'b0;
        smp_frame = 1'b0;
        if (push_pause > 0)
          push_pause = push_pause - 1;
      end
    end
  end

  // stream consumer
  int ready_mode = 0;
  int ready_percent = 50;
  int ready_run = 0;
  int ready_longest = 0;
  bit ready_level = 1'b1;
  bit stall_level = 1'b1;
  logic [31:0] ready_state = 32'h1;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin
    forever begin
      clk_step();
      if (ready_mode == 1) begin
        if (ready_run == 0) begin
          ready_state = next_random(ready_state);
          ready_level = (ready_state % 100) < ready_percent;
          ready_state = next_random(ready_state);
          if (ready_longest > 0)
            ready_run = 1 + ready_state % ready_longest;
          else
            ready_run = 1 + ready_state % (ready_level ? 12 : 16);
        end
        ready_run = ready_run - 1;
        vis_ready = ready_level;
      end else if (ready_mode == 3) begin
        vis_ready = (cycle % 2) == ready_percent;
      end else if (ready_mode == 4) begin
        stall_drive(stall_level);
        vis_ready = stall_level;
      end else begin
        vis_ready = (ready_mode == 0);
      end
    end
  end

  // stream monitor
  int frames_total = 0;
  int frame_index = 0;
  int word_index = 0;
  bit measuring = 1'b0;
  int interval_min = 0;
  int interval_limit = 0;
  int last_first = -1;
  logic prior_valid = 1'b0;
  logic prior_ready = 1'b0;
  logic prior_last = 1'b0;
  logic [31:0] prior_data = 32'd0;
  logic prior_reset = 1'b1;
  int stream_errors = 0;

  always @(posedge clk) begin
    if (checking) begin
      if (port_rst_n !== 1'b1) begin
        if (port_vis_valid !== 1'b0)
          fail("vis_valid is high while rst_n is low");
        if (word_index > 0) begin
          $display("[%0d] %s: frame %0d cut at word %0d by the core reset", cycle, test_name,
                   frame_index, word_index);
          frame_index = frame_index + 1;
          word_index = 0;
        end
      end else begin
        if (prior_valid === 1'b1 && prior_ready !== 1'b1 && !prior_reset) begin
          if (port_vis_valid !== 1'b1)
            fail("vis_valid fell without a transfer");
          else if (port_vis_data !== prior_data || port_vis_last !== prior_last)
            fail("vis_data or vis_last changed while vis_ready was low");
        end
        if (port_vis_valid === 1'b1 && port_vis_ready === 1'b1) begin
          if (frame_index >= frames_total) begin
            fail($sformatf("word 0x%08x beyond the %0d expected frames", port_vis_data, frames_total));
          end else begin
            if (port_vis_data !== expected[frame_index * FRAME_WORDS + word_index] && stream_errors < 4) begin
              stream_errors++;
              fail($sformatf("frame %0d word %0d is 0x%08x, expected 0x%08x", frame_index, word_index,
                             port_vis_data, expected[frame_index * FRAME_WORDS + word_index]));
            end
            if (port_vis_last !== (word_index == FRAME_WORDS - 1))
              fail($sformatf("vis_last is %b at word %0d of frame %0d", port_vis_last, word_index, frame_index));
            if (word_index == 0) begin
              if (measuring && last_first >= 0) begin
                measured++;
                if (cycle - last_first > interval_max)
                  interval_max = cycle - last_first;
                if (cycle - last_first < interval_min || cycle - last_first > interval_limit)
                  fail($sformatf("frames %0d and %0d start %0d cycles apart, expected %0d to %0d",
                                 frame_index - 1, frame_index, cycle - last_first, interval_min,
                                 interval_limit));
              end
              last_first = cycle;
            end
            word_index = word_index + 1;
            if (word_index == FRAME_WORDS) begin
              $display("[%0d] %s: frame %0d complete", cycle, test_name, frame_index);
              frame_index = frame_index + 1;
              word_index = 0;
            end
          end
        end else if (port_vis_valid !== 1'b0 && port_vis_valid !== 1'b1) begin
          fail("vis_valid is unknown");
        end
      end
    end
    prior_valid <= port_vis_valid;
    prior_ready <= port_vis_ready;
    prior_last <= port_vis_last;
    prior_data <= port_vis_data;
    prior_reset <= (port_rst_n !== 1'b1);
  end

  // stall placed after one word of a frame, with vis_valid compared edge by edge afterwards
  int stall_frame = 0;
  int stall_word = 0;
  int stall_low = 0;
  int stall_step = -1;
  logic [31:0] stall_pattern = 32'd0;
  logic [31:0] stall_expected = 32'd0;
  logic [31:0] stall_seen = 32'd0;

  task automatic stall_drive(output bit level);
    level = 1'b1;

    // start in the cycle after the word is transferred
    if (stall_step < 0) begin
      if (frame_index > stall_frame || (frame_index == stall_frame && word_index > stall_word + 1)) begin
        fail($sformatf("the stall after word %0d of frame %0d was armed too late", stall_word, stall_frame));
        ready_mode = 0;
        return;
      end
      if (frame_index != stall_frame || word_index != stall_word + 1)
        return;
      stall_step = 0;
    end

    // record vis_valid at the edge that closed the previous cycle
    if (stall_step > stall_low)
      stall_seen[stall_step - stall_low - 1] = port_vis_valid;
    if (stall_step == stall_low + 32) begin
      if (stall_seen !== stall_expected)
        fail($sformatf("vis_valid after the %0d-cycle stall at word %0d of frame %0d was %b, expected %b (first edge on the right)",
                       stall_low, stall_word, stall_frame, stall_seen, stall_expected));
      else
        $display("[%0d] %s: %0d-cycle stall after word %0d of frame %0d resumed as expected", cycle, test_name,
                 stall_low, stall_word, stall_frame);
      stall_step = -1;
      ready_mode = 0;
      return;
    end
    if (stall_step >= stall_low)
      level = stall_pattern[stall_step - stall_low];
    else
      level = 1'b0;
    stall_step++;
  endtask

  // AXI4-Lite monitor
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  logic prior_bvalid = 1'b0;
  logic prior_bready = 1'b0;
  logic [1:0] prior_bresp = 2'b00;
  logic prior_rvalid = 1'b0;
  logic prior_rready = 1'b0;
  logic [1:0] prior_rresp = 2'b00;
  logic [31:0] prior_rdata = 32'd0;
  logic prior_areset = 1'b1;
  bit irq_watch = 1'b0;
  logic irq_level = 1'b0;

  always @(posedge aclk) begin
    if (checking && port_aresetn !== 1'b1) begin
      if (port_awready !== 1'b0 || port_wready !== 1'b0 || port_arready !== 1'b0)
        fail("an AXI4-Lite ready is high while aresetn is low");
      if (port_bvalid !== 1'b0 || port_rvalid !== 1'b0)
        fail("an AXI4-Lite valid is high while aresetn is low");
      if (port_irq !== 1'b0)
        fail("irq is high while aresetn is low");
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
    end else if (checking) begin
      if (irq_watch && port_irq !== irq_level) begin
        fail($sformatf("irq is %b while it must hold at %b", port_irq, irq_level));
        irq_watch = 1'b0;
      end
      if (prior_bvalid === 1'b1 && prior_bready !== 1'b1 && !prior_areset
          && (port_bvalid !== 1'b1 || port_bresp !== prior_bresp))
        fail("BVALID or BRESP changed before BREADY");
      if (prior_rvalid === 1'b1 && prior_rready !== 1'b1 && !prior_areset
          && (port_rvalid !== 1'b1 || port_rresp !== prior_rresp || port_rdata !== prior_rdata))
        fail("RVALID, RRESP or RDATA changed before RREADY");
      if (port_bvalid === 1'b1 && (aw_count < w_count ? aw_count : w_count) <= b_count)
        fail("BVALID with no write outstanding");
      if (port_rvalid === 1'b1 && ar_count <= r_count)
        fail("RVALID with no read outstanding");
      if (port_bvalid === 1'b1 && port_bready)
        b_count++;
      if (port_rvalid === 1'b1 && port_rready)
        r_count++;
      if (port_awvalid && port_awready === 1'b1) begin
        if (aw_count > b_count)
          fail("a write address was taken while a write was unanswered");
        aw_count++;
      end
      if (port_wvalid && port_wready === 1'b1) begin
        if (w_count > b_count)
          fail("write data were taken while a write was unanswered");
        w_count++;
      end
      if (port_arvalid && port_arready === 1'b1) begin
        if (ar_count > r_count)
          fail("a read address was taken while a read was unanswered");
        ar_count++;
      end
    end
    prior_bvalid <= port_bvalid;
    prior_bready <= port_bready;
    prior_bresp <= port_bresp;
    prior_rvalid <= port_rvalid;
    prior_rready <= port_rready;
    prior_rresp <= port_rresp;
    prior_rdata <= port_rdata;
    prior_areset <= (port_aresetn !== 1'b1);
  end

  // AXI4-Lite master
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int aw_delay, input int w_delay, input int b_hold,
                           output logic [1:0] response, output int latency);
    int edges;
    int request;
    int held;
    bit aw_done;
    bit w_done;
    bit seen;
    edges = 0;
    held = 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    seen = 1'b0;
    response = 2'bxx;
    latency = -1;
    aclk_step();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = (aw_delay == 0);
    s_axi_wvalid = (w_delay == 0);
    s_axi_bready = (b_hold == 0);
    while (!(aw_done && w_done)) begin
      aclk_step();
      edges++;
      if (s_axi_awvalid && port_awready === 1'b1)
        aw_done = 1'b1;
      if (s_axi_wvalid && port_wready === 1'b1)
        w_done = 1'b1;
      s_axi_awvalid = !aw_done && edges >= aw_delay;
      s_axi_wvalid = !w_done && edges >= w_delay;

      // move the lines after each handshake, so that a slave must hold what it took
      if (aw_done)
        s_axi_awaddr = ~address;
      if (w_done) begin
        s_axi_wdata = ~data;
        s_axi_wstrb = ~strobe;
      end
      if (edges > 64) begin
        fail($sformatf("write of 0x%02x was not taken in 64 aclk cycles", address));
        return;
      end
    end
    request = edges;
    forever begin
      aclk_step();
      edges++;
      if (port_bvalid === 1'b1) begin
        if (!seen) begin
          seen = 1'b1;
          latency = edges - request;
        end
        if (s_axi_bready) begin
          response = port_bresp;
          break;
        end
        held++;
        if (held >= b_hold)
          s_axi_bready = 1'b1;
      end
      if (edges - request > 64) begin
        fail($sformatf("write of 0x%02x got no response in 64 aclk cycles", address));
        break;
      end
    end
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, input int r_hold,
                          output logic [31:0] data, output logic [1:0] response, output int latency);
    int edges;
    int request;
    int held;
    bit seen;
    edges = 0;
    held = 0;
    seen = 1'b0;
    data = 32'hxxxxxxxx;
    response = 2'bxx;
    latency = -1;
    aclk_step();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = (r_hold == 0);
    forever begin
      aclk_step();
      edges++;
      if (port_arready === 1'b1)
        break;
      if (edges > 64) begin
        fail($sformatf("read of 0x%02x was not taken in 64 aclk cycles", address));
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_araddr = ~address;
    request = edges;
    forever begin
      aclk_step();
      edges++;
      if (port_rvalid === 1'b1) begin
        if (!seen) begin
          seen = 1'b1;
          latency = edges - request;
        end
        if (s_axi_rready) begin
          data = port_rdata;
          response = port_rresp;
          break;
        end
        held++;
        if (held >= r_hold)
          s_axi_rready = 1'b1;
      end
      if (edges - request > 64) begin
        fail($sformatf("read of 0x%02x got no response in 64 aclk cycles", address));
        break;
      end
    end
    s_axi_rready = 1'b0;
  endtask

  // a response sampled at edge n was answered at edge n - 1
  task automatic check_latency(input string kind, input logic [7:0] address, input bit taken, input int latency);
    if (address == VIS_DATA && taken) begin
      if (latency != 5)
        fail($sformatf("window %s answered %0d aclk edges after the request, expected 4", kind, latency - 1));
    end else if (address == VIS_DATA) begin
      if (latency < 2 || latency > 5)
        fail($sformatf("window %s answered %0d aclk edges after the request, at most 4 allowed", kind,
                       latency - 1));
    end else if (latency != 2) begin
      fail($sformatf("%s of 0x%02x answered %0d aclk edges after the request, expected 1", kind, address,
                     latency - 1));
    end
  endtask

  task automatic do_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                          input logic [7:0] flags, input int delay, input int b_hold);
    logic [1:0] response;
    int latency;
    axi_write(address, data, strobe, flags[4] ? delay : 0, flags[3] ? delay : 0, flags[5] ? b_hold : 0,
              response, latency);
    check_latency("write", address, flags[6], latency);
    if (!flags[2] && response !== flags[1:0])
      fail($sformatf("write 0x%08x to 0x%02x answered %b, expected %b", data, address, response, flags[1:0]));
  endtask

  task automatic do_read(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask,
                         input logic [7:0] flags, input int r_hold);
    logic [31:0] data;
    logic [1:0] response;
    int latency;
    axi_read(address, flags[5] ? r_hold : 0, data, response, latency);
    check_latency("read", address, flags[6], latency);
    if (!flags[2] && response !== flags[1:0])
      fail($sformatf("read of 0x%02x answered %b, expected %b", address, response, flags[1:0]));
    if ((data & mask) !== value)
      fail($sformatf("read of 0x%02x gave 0x%08x, expected 0x%08x under mask 0x%08x", address, data, value,
                     mask));
  endtask

  task automatic do_poll(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask,
                         input int timeout);
    logic [31:0] data;
    logic [1:0] response;
    int latency;
    int start;
    start = cycle;
    forever begin
      axi_read(address, 0, data, response, latency);
      if (response === OKAY && (data & mask) === value)
        break;
      if (cycle - start > timeout) begin
        fail($sformatf("0x%02x did not read 0x%08x under mask 0x%08x in %0d cycles (last 0x%08x)",
                       address, value, mask, timeout, data));
        break;
      end
    end
  endtask

  // a complete write and a read address at one edge
  task automatic do_write_read(input logic [7:0] write_address, input logic [31:0] data,
                               input logic [7:0] read_address, input logic [31:0] value, input int b_hold);
    int edges;
    int held;
    int b_edge;
    int b_done;
    int r_edge;
    bit aw_done;
    bit w_done;
    bit ar_done;
    edges = 0;
    held = 0;
    b_edge = -1;
    b_done = -1;
    r_edge = -1;
    aw_done = 1'b0;
    w_done = 1'b0;
    ar_done = 1'b0;
    aclk_step();
    s_axi_awaddr = write_address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = read_address;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_bready = (b_hold == 0);
    s_axi_rready = 1'b1;
    while (b_done < 0 || r_edge < 0) begin
      aclk_step();
      edges++;
      if (s_axi_awvalid && port_awready === 1'b1)
        aw_done = 1'b1;
      if (s_axi_wvalid && port_wready === 1'b1)
        w_done = 1'b1;
      if (s_axi_arvalid && port_arready === 1'b1)
        ar_done = 1'b1;
      if (port_bvalid === 1'b1 && b_done < 0) begin
        if (b_edge < 0) begin
          b_edge = edges;
          if (port_bresp !== OKAY)
            fail($sformatf("write of 0x%02x beside a read answered %b", write_address, port_bresp));
        end
        if (s_axi_bready) begin
          b_done = edges;
        end else begin
          held++;
          if (held >= b_hold)
            s_axi_bready = 1'b1;
        end
      end
      if (port_rvalid === 1'b1 && r_edge < 0) begin
        r_edge = edges;
        if (port_rresp !== OKAY || port_rdata !== value)
          fail($sformatf("read of 0x%02x beside a write gave 0x%08x (%b), expected 0x%08x",
                         read_address, port_rdata, port_rresp, value));
        if (b_edge < 0 || (b_hold > 0 && (b_done < 0 || r_edge <= b_done)))
          fail("the read beside a write was answered before the write was done");
      end
      s_axi_awvalid = !aw_done;
      s_axi_wvalid = !w_done;
      s_axi_arvalid = !ar_done;
      if (aw_done)
        s_axi_awaddr = ~write_address;
      if (w_done)
        s_axi_wdata = ~data;
      if (ar_done)
        s_axi_araddr = ~read_address;
      if (edges > 64) begin
        fail("write and read at one edge did not complete in 64 aclk cycles");
        break;
      end
    end
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // a second read presented while the first answer is held off
  task automatic do_read_pair(input logic [7:0] first, input logic [7:0] second, input logic [31:0] value_first,
                              input logic [31:0] value_second, input int hold);
    int edges;
    int held;
    int taken;
    int answered;
    edges = 0;
    held = 0;
    taken = 0;
    answered = 0;
    aclk_step();
    s_axi_araddr = first;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    while (answered < 2) begin
      aclk_step();
      edges++;
      if (s_axi_arvalid && port_arready === 1'b1) begin
        taken++;
        if (taken == 2 && answered == 0 && !(port_rvalid === 1'b1 && s_axi_rready))
          fail("a second read address was taken while the first read was unanswered");
      end
      if (port_rvalid === 1'b1 && s_axi_rready) begin
        answered++;
        if (port_rresp !== OKAY || port_rdata !== (answered == 1 ? value_first : value_second))
          fail($sformatf("read %0d of a pair gave 0x%08x (%b), expected 0x%08x", answered, port_rdata,
                         port_rresp, answered == 1 ? value_first : value_second));
      end else if (port_rvalid === 1'b1) begin
        held++;
      end
      s_axi_arvalid = taken < 2;
      s_axi_araddr = taken == 0 ? first : taken == 1 ? second : ~second;
      s_axi_rready = answered > 0 || held >= hold;
      if (edges > 128) begin
        fail("a pair of reads did not complete in 128 aclk cycles");
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // a second write presented while the first answer is held off
  task automatic do_write_pair(input logic [7:0] address, input logic [31:0] first, input logic [31:0] second,
                               input int hold);
    int edges;
    int held;
    int aw_taken;
    int w_taken;
    int answered;
    edges = 0;
    held = 0;
    aw_taken = 0;
    w_taken = 0;
    answered = 0;
    aclk_step();
    s_axi_awaddr = address;
    s_axi_wdata = first;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    while (answered < 2) begin
      aclk_step();
      edges++;
      if (port_bvalid === 1'b1 && s_axi_bready) begin
        answered++;
        if (port_bresp !== OKAY)
          fail($sformatf("write %0d of a pair answered %b", answered, port_bresp));
      end else if (port_bvalid === 1'b1) begin
        held++;
      end
      if (s_axi_awvalid && port_awready === 1'b1) begin
        aw_taken++;
        if (aw_taken == 2 && answered == 0)
          fail("a second write address was taken while the first write was unanswered");
      end
      if (s_axi_wvalid && port_wready === 1'b1) begin
        w_taken++;
        if (w_taken == 2 && answered == 0)
          fail("second write data were taken while the first write was unanswered");
      end
      s_axi_awvalid = aw_taken < 2;
      s_axi_wvalid = w_taken < 2;
      s_axi_awaddr = aw_taken < 2 ? address : ~address;
      s_axi_wdata = w_taken == 0 ? first : w_taken == 1 ? second : ~second;
      s_axi_bready = answered > 0 || held >= hold;
      if (edges > 128) begin
        fail("a pair of writes did not complete in 128 aclk cycles");
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  // a write address and a read address at one edge, write data later
  task automatic do_addr_pair(input logic [7:0] write_address, input logic [31:0] data,
                              input logic [7:0] read_address, input logic [31:0] value, input int w_delay);
    int edges;
    int w_edge;
    bit ar_done;
    bit w_done;
    edges = 0;
    w_edge = -1;
    ar_done = 1'b0;
    w_done = 1'b0;
    aclk_step();
    s_axi_awaddr = write_address;
    s_axi_araddr = read_address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    aclk_step();
    if (port_awready !== 1'b1 || port_arready !== 1'b1)
      fail($sformatf("AWREADY %b and ARREADY %b at an edge with both addresses and an idle slave",
                     port_awready, port_arready));
    s_axi_awvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awaddr = ~write_address;
    s_axi_araddr = ~read_address;

    // the read is answered at the next edge, the write waits for its data
    forever begin
      aclk_step();
      edges++;
      if (port_bvalid === 1'b1 && !w_done)
        fail("BVALID before the write data were given");
      if (port_rvalid === 1'b1 && !ar_done) begin
        ar_done = 1'b1;
        if (edges != 2)
          fail($sformatf("read beside a write address answered %0d aclk edges after the request, expected 1",
                         edges - 1));
        if (port_rresp !== OKAY || port_rdata !== value)
          fail($sformatf("read of 0x%02x beside a write address gave 0x%08x (%b), expected 0x%08x",
                         read_address, port_rdata, port_rresp, value));
      end
      if (s_axi_wvalid && port_wready === 1'b1) begin
        w_done = 1'b1;
        w_edge = edges;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = ~data;
      end else if (port_bvalid === 1'b1) begin
        if (edges != w_edge + 2)
          fail($sformatf("write answered %0d aclk edges after its data, expected 1", edges - w_edge - 1));
        if (port_bresp !== OKAY)
          fail($sformatf("write of 0x%02x after a read answered %b", write_address, port_bresp));
        break;
      end
      s_axi_wvalid = !w_done && ar_done && edges >= w_delay;
      if (edges > 64) begin
        fail("a write address and a read address at one edge did not complete in 64 aclk cycles");
        break;
      end
    end
    master_idle();
  endtask

  // a register read again and again for a number of clk cycles
  task automatic do_watch(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask,
                          input int cycles);
    logic [31:0] data;
    logic [1:0] response;
    int latency;
    int start;
    int reads;
    start = cycle;
    reads = 0;
    while (cycle - start < cycles) begin
      axi_read(address, 0, data, response, latency);
      reads++;
      if (response !== OKAY || (data & mask) !== value) begin
        fail($sformatf("read %0d of 0x%02x in a watch gave 0x%08x (%b), expected 0x%08x under mask 0x%08x",
                       reads, address, data, response, value, mask));
        break;
      end
    end
    $display("[%0d] %s: 0x%02x held 0x%08x under mask 0x%08x for %0d reads", cycle, test_name, address,
             value, mask, reads);
  endtask

  task automatic master_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // window access whose domain is reset while it waits
  task automatic window_access_then(input bit core, input bit write, input int delay, input logic [31:0] data);
    int edges;
    bit aw_done;
    bit w_done;
    edges = 0;
    aw_done = !write;
    w_done = !write;
    aclk_step();
    if (write) begin
      s_axi_awaddr = VIS_DATA;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
    end else begin
      s_axi_araddr = VIS_DATA;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
    end
    forever begin
      aclk_step();
      edges++;
      if (write) begin
        if (port_awready === 1'b1)
          aw_done = 1'b1;
        if (port_wready === 1'b1)
          w_done = 1'b1;
        s_axi_awvalid = !aw_done;
        s_axi_wvalid = !w_done;
        if (aw_done && w_done)
          break;
      end else if (port_arready === 1'b1) begin
        s_axi_arvalid = 1'b0;
        break;
      end
      if (edges > 64) begin
        fail("window access before the reset was not taken");
        break;
      end
    end

    // count aclk edges from the one that took the request
    edges = 0;
    repeat (delay) begin
      aclk_step();
      edges++;
      if (port_bvalid === 1'b1 || port_rvalid === 1'b1)
        fail("the window access was answered before the reset could cut it");
    end
    #(period_ns * 0.2);
    if (core) begin
      rst_n = 1'b0;
      forever begin
        aclk_step();
        edges++;
        if (write && port_bvalid === 1'b1) begin
          if (port_bresp !== SLVERR)
            fail($sformatf("window write cut by rst_n answered %b, expected SLVERR", port_bresp));
          break;
        end
        if (!write && port_rvalid === 1'b1) begin
          if (port_rresp !== SLVERR || port_rdata !== 32'd0)
            fail($sformatf("window read cut by rst_n answered %b with 0x%08x, expected SLVERR and 0",
                           port_rresp, port_rdata));
          break;
        end
        if (edges > 64) begin
          fail("window access cut by rst_n got no response");
          break;
        end
      end

      // a reset before the window takes the access refuses it, and a later one cuts it at the fourth edge
      if (edges <= 64 && delay > 0 && edges != 5)
        fail($sformatf("window %s cut by rst_n %0d aclk edges after the request answered %0d edges after it, %s",
                       write ? "write" : "read", delay, edges - 1, "expected 4"));
      if (edges > 5)
        fail($sformatf("window %s refused by rst_n answered %0d aclk edges after the request, at most 4 allowed",
                       write ? "write" : "read", edges - 1));
      master_idle();
    end else begin
      aresetn = 1'b0;
      master_idle();
    end
  endtask

  // transfers around the release of a reset
  task automatic core_release(input logic [7:0] flags, input int block);
    int edges;
    if (flags[1] && test_mode) begin
      // without the synchronizers the core leaves reset with rst_n, so the first edge after it takes a push
      while (pusher_busy())
        clk_step();
      clk_step();
      enqueue(block, 0, 1, 1, 0, cycle + 2);
      enqueue(block, 0, BLOCK_WORDS, 1, 0, 0);
      clk_step();
      clk_step();
      #(period_ns * 0.2);
      rst_n = 1'b1;
    end else if (flags[1]) begin
      while (pusher_busy())
        clk_step();
      clk_step();
      enqueue(block, 0, 1, 1, 0, cycle + 2);
      enqueue(block, 0, 1, 1, 0, 0);
      enqueue(block, 0, BLOCK_WORDS, 1, 0, 0);
      clk_step();
      #(period_ns * 0.2);
      rst_n = 1'b1;
    end else if (flags[2]) begin
      aclk_step();
      #(period_ns * 0.2);
      rst_n = 1'b1;
      s_axi_araddr = VIS_DATA;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
      edges = 0;
      forever begin
        aclk_step();
        edges++;
        if (port_arready === 1'b1 || edges > 64)
          break;
      end
      s_axi_arvalid = 1'b0;
      if (edges != 1)
        fail($sformatf("window read after rst_n rises was taken at aclk edge %0d, expected 1", edges));

      // the window takes the read at the fourth clk edge after the release, one edge after the core leaves reset
      edges = 0;
      forever begin
        aclk_step();
        edges++;
        if (port_rvalid === 1'b1 || edges > 64)
          break;
      end
      if (edges > 64)
        fail("window read after rst_n rises got no answer");
      else if (port_rresp !== OKAY)
        fail($sformatf("window read in the first aclk cycle after rst_n rises answered %b, expected OKAY",
                       port_rresp));
      else if (edges != 5)
        fail($sformatf("window read after rst_n rises answered %0d aclk edges after the request, expected 4",
                       edges - 1));
      s_axi_rready = 1'b0;
    end else begin
      clk_step();
      #(period_ns * 0.2);
      rst_n = 1'b1;
    end
  endtask

  task automatic axi_release(input logic [7:0] flags, input logic [7:0] address, input logic [31:0] data,
                             input logic [31:0] value);
    int edges;
    int accept;
    bit done_a;
    bit done_w;
    edges = 0;

    // the third aclk edge after the release, or the first one when test_mode bypasses the synchronizer
    accept = test_mode ? 1 : 3;
    done_a = 1'b0;
    done_w = !flags[1];
    aclk_step();
    #(period_ns * 0.2);
    aresetn = 1'b1;
    if (flags[1]) begin
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
    end else if (flags[2]) begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
    end else begin
      return;
    end
    while (!(done_a && done_w)) begin
      aclk_step();
      edges++;
      if (flags[1]) begin
        if (edges < accept && (port_awready !== 1'b0 || port_wready !== 1'b0))
          fail($sformatf("AWREADY or WREADY high at aclk edge %0d after aresetn rises", edges));
        if (edges == accept && (port_awready !== 1'b1 || port_wready !== 1'b1))
          fail($sformatf("the write was not taken at aclk edge %0d after aresetn rises", accept));
        if (port_awready === 1'b1)
          done_a = 1'b1;
        if (port_wready === 1'b1)
          done_w = 1'b1;
        s_axi_awvalid = !done_a;
        s_axi_wvalid = !done_w;
      end else begin
        if (edges < accept && port_arready !== 1'b0)
          fail($sformatf("ARREADY high at aclk edge %0d after aresetn rises", edges));
        if (edges == accept && port_arready !== 1'b1)
          fail($sformatf("the read was not taken at aclk edge %0d after aresetn rises", accept));
        if (port_arready === 1'b1)
          done_a = 1'b1;
        s_axi_arvalid = !done_a;
      end
      if (edges > 16) begin
        fail("no handshake in 16 aclk cycles after aresetn rises");
        master_idle();
        return;
      end
    end
    edges = 0;
    forever begin
      aclk_step();
      edges++;
      if (flags[1] && port_bvalid === 1'b1) begin
        if (port_bresp !== OKAY)
          fail($sformatf("write after aresetn answered %b", port_bresp));
        break;
      end
      if (flags[2] && port_rvalid === 1'b1) begin
        if (port_rresp !== OKAY || port_rdata !== value)
          fail($sformatf("read after aresetn gave 0x%08x (%b), expected 0x%08x", port_rdata, port_rresp,
                         value));
        break;
      end
      if (edges > 16) begin
        fail("no response after aresetn rises");
        break;
      end
    end
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // operations
  task automatic run_ops();
    int pc;
    int start;
    logic [127:0] word;
    logic [7:0] code;
    logic [7:0] flags;
    logic [15:0] a;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    pc = 0;
    forever begin
      word = ops[pc];
      code = word[127:120];
      flags = word[119:112];
      a = word[111:96];
      x = word[95:64];
      y = word[63:32];
      z = word[31:0];
      pc++;
      case (code)
        OP_END: return;
        OP_NOTE: $display("[%0d] %s: %s", cycle, test_name, word[119:0]);
        OP_WAIT: repeat (x) clk_step();
        OP_EPOCH: epoch = cycle;
        OP_AT: begin
          if (cycle > epoch + x + 1)
            fail($sformatf("operation %0d was due at cycle %0d and started at %0d", pc - 1, epoch + x, cycle));
          while (cycle < epoch + x)
            clk_step();
        end
        OP_WATCHDOG: watchdog = cycle + x;
        OP_PUSH: enqueue(a, x, y, flags, z, 0);
        OP_PUSH_WAIT: begin
          while (pusher_busy())
            clk_step();
          clk_step();
        end
        OP_WRITE: do_write(a[7:0], x, y[3:0], flags, z[7:0], z[15:8]);
        OP_READ: do_read(a[7:0], x, y, flags, z[15:8]);
        OP_POLL: do_poll(a[7:0], x, y, z);
        OP_WRITE_READ: do_write_read(a[15:8], x, a[7:0], y, flags[5] ? z[15:8] : 0);
        OP_READ_PAIR: do_read_pair(a[15:8], a[7:0], x, y, z);
        OP_WRITE_PAIR: do_write_pair(a[7:0], x, y, z);
        OP_ADDR_PAIR: do_addr_pair(a[15:8], x, a[7:0], y, z);
        OP_WATCH: do_watch(a[7:0], x, y, z);
        OP_READY: begin
          ready_mode = flags;
          ready_percent = x;
          ready_longest = z;
          if (y != 0) begin
            ready_state = y ^ seed;
            if (ready_state == 0)
              ready_state = y;
          end
          ready_run = 0;
        end
        OP_WAIT_WORD: begin
          start = cycle;
          while (frame_index < a || (frame_index == a && word_index <= x)) begin
            clk_step();
            if (cycle - start > z) begin
              fail($sformatf("word %0d of frame %0d did not come in %0d cycles", x, a, z));
              finish_run();
            end
          end
        end
        OP_FRAMES:
          if (frame_index != x || word_index != 0)
            fail($sformatf("%0d frames and %0d words seen, expected %0d frames", frame_index, word_index, x));
        OP_FRAMES_TOTAL: frames_total = x;
        OP_MEASURE: begin
          measuring = 1'b1;
          report_figure = flags[0];
          interval_min = x;
          interval_limit = y;
          if (!flags[1])
            last_first = -1;
        end
        OP_STALL: begin
          while (ready_mode == 4)
            clk_step();
          stall_frame = a;
          stall_word = x[15:0];
          stall_low = x[31:16];
          stall_pattern = y;
          stall_expected = z;
          stall_step = -1;
          ready_mode = 4;
        end
        OP_CORE_RESET: begin
          if (flags[0] || flags[4]) begin
            window_access_then(1'b1, flags[4], x, y);
          end else begin
            clk_step();
            #(period_ns * 0.2);
            rst_n = 1'b0;
          end
          $display("[%0d] %s: rst_n asserted", cycle, test_name);
        end
        OP_CORE_RELEASE: begin
          core_release(flags, a);
          $display("[%0d] %s: rst_n released", cycle, test_name);
        end
        OP_AXI_RESET: begin
          if (flags[0] || flags[4]) begin
            window_access_then(1'b0, flags[4], x, y);
          end else begin
            aclk_step();
            #(period_ns * 0.2);
            aresetn = 1'b0;
            master_idle();
          end
          $display("[%0d] %s: aresetn asserted", cycle, test_name);
        end
        OP_AXI_RELEASE: begin
          axi_release(flags, a[7:0], x, y);
          $display("[%0d] %s: aresetn released", cycle, test_name);
        end
        OP_IRQ: begin
          if (flags[2]) begin
            irq_watch = 1'b0;
          end else begin
            repeat (4) aclk_step();
            if (port_irq !== flags[0])
              fail($sformatf("irq is %b, expected %b", port_irq, flags[0]));
            irq_level = flags[0];
            irq_watch = flags[1];
          end
        end
        OP_TEST_MODE: begin
          clk_step();
          test_mode = flags[0];
          $display("[%0d] %s: test_mode %b", cycle, test_name, test_mode);
        end
        default: begin
          fail($sformatf("unknown operation 0x%02x at %0d", code, pc - 1));
          return;
        end
      endcase
    end
  endtask

  initial begin
    string path;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    path = {"tests/cases/", test_name, ".ops.hex"};
    $readmemh(path, ops);
    path = {"tests/cases/", test_name, ".vis.hex"};
    $readmemh(path, expected);
    $readmemh("tests/cases/blocks.hex", blocks);
    $display("[0] %s: clk period %0.3f ns, aclk period %0.3f ns", test_name, period_ns, 2.0 * period_ns);
    if (ops[0][127:120] !== OP_WATCHDOG) begin
      $display("ERROR %s: %s does not hold the operations of a run", test_name, path);
      errors++;
      finish_run();
    end

    // both resets from the first edge
    rst_n = 1'b1;
    aresetn = 1'b1;
    vis_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    s_axi_awaddr = 8'd0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_araddr = 8'd0;
    master_idle();
    started = 1'b1;
    #(period_ns * 0.25);
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (2) clk_step();
    checking = 1'b1;
    repeat (6) clk_step();
    aclk_step();
    #(period_ns * 0.2);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (8) clk_step();

    run_ops();
    repeat (16) clk_step();
    if (frame_index != frames_total || word_index != 0)
      fail($sformatf("%0d of %0d frames seen at the end", frame_index, frames_total));
    $display("[%0d] %s: done", cycle, test_name);
    finish_run();
  end

endmodule
