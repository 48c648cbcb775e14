module lsq_axi_split;

  import lsq_ref_pkg::bench_error;
  import lsq_core_pkg::*;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam int RESPONSE_EDGES = 1;     // BVALID and RVALID rise at the edge that takes the request
  localparam int EDGE_LIMIT = 24;
  localparam realtime DRIVE_DELAY = 200ps;
  localparam realtime SAMPLE_DELAY = 100ps;

  typedef enum int {ADDRESS_FIRST, DATA_FIRST, TOGETHER} lead_t;

  // INPUTS THIS MASTER DRIVES
  logic        awvalid;
  logic [7:0]  awaddr;
  logic        wvalid;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        bready;
  logic        arvalid;
  logic [7:0]  araddr;
  logic        rready;

  // PORT AS THE NEXT EDGE SEES IT
  int          edges;
  logic [40:0] outputs_after_edge;
  logic        seen_awvalid;
  logic        seen_awready;
  logic        seen_wvalid;
  logic        seen_wready;
  logic        seen_bvalid;
  logic        seen_bready;
  logic [1:0]  seen_bresp;
  logic        seen_arvalid;
  logic        seen_arready;
  logic        seen_rvalid;
  logic        seen_rready;
  logic [1:0]  seen_rresp;
  logic [31:0] seen_rdata;

  bit          response_open;            // a write response left waiting with BREADY low
  bit          filter_written;           // FILTER_EN as last written
  int          writes_done;
  int          reads_done;

  // BENCH HAND-OVER
  // The bench starts its own test once its AXI checker is armed and out of reset. Taking the arming
  // away at that moment holds the bench back and makes its checker stand down, so this test runs
  // first and owns the port. Arming it again lets the bench go on.
  // The bench sets these flags at time zero, whatever the simulator filled them with, so they are
  // read only after that.
  task automatic take_bench();
    #(2ps);
    wait (bench.axi_armed && !bench.axi_regs_reset);
    bench.axi_armed = 0;
  endtask

  task automatic hand_back();
    @(negedge bench.clk);
    bench.axi_armed = 1;
  endtask

  // EDGES
  // The bench's idle master drives the inputs at the falling clk edge after each axi_clk edge, so
  // this master drives them DRIVE_DELAY later in the same cycle. The outputs are sampled early in
  // the cycle that ends with the next edge, ahead of the bench's own work at the falling edge, so
  // that a write or read taken there reaches the bench's tally and model in the same cycle as it
  // would from the checker.
  function automatic void apply();
    bench.s_axi_awvalid = awvalid;
    bench.s_axi_awaddr = awaddr;
    bench.s_axi_wvalid = wvalid;
    bench.s_axi_wdata = wdata;
    bench.s_axi_wstrb = wstrb;
    bench.s_axi_bready = bready;
    bench.s_axi_arvalid = arvalid;
    bench.s_axi_araddr = araddr;
    bench.s_axi_rready = rready;
  endfunction

  task automatic drive_slot();
    do @(negedge bench.clk); while (bench.s_axi_phase !== 1'b0);
    #(DRIVE_DELAY);
    apply();
    outputs_after_edge = bench.axi_outputs();
  endtask

  task automatic sample_edge();
    @(posedge bench.clk);
    #(SAMPLE_DELAY);
    if (bench.s_axi_phase !== 1'b1) bench_error("axi_split: s_axi_phase low in the cycle after a drive slot");
    if (bench.axi_outputs() !== outputs_after_edge) bench_error("axi_split: AXI outputs changed between axi_clk edges");
    seen_awvalid = bench.s_axi_awvalid;
    seen_awready = bench.s_axi_awready;
    seen_wvalid = bench.s_axi_wvalid;
    seen_wready = bench.s_axi_wready;
    seen_bvalid = bench.s_axi_bvalid;
    seen_bready = bench.s_axi_bready;
    seen_bresp = bench.s_axi_bresp;
    seen_arvalid = bench.s_axi_arvalid;
    seen_arready = bench.s_axi_arready;
    seen_rvalid = bench.s_axi_rvalid;
    seen_rready = bench.s_axi_rready;
    seen_rresp = bench.s_axi_rresp;
    seen_rdata = bench.s_axi_rdata;
    edges++;
  endtask

  // A channel that is not valid carries another offset and inverted data, so that a slave that
  // reads the payload outside its transfer writes the wrong thing.
  function automatic void set_address(bit valid, logic [7:0] addr);
    awvalid = valid;
    awaddr = valid ? addr : addr ^ 8'h08;
  endfunction

  function automatic void set_data(bit valid, logic [31:0] data, logic [3:0] strb);
    wvalid = valid;
    wdata = valid ? data : ~data;
    wstrb = valid ? strb : ~strb;
  endfunction

  // What the bench's checker does with a write that it sees taken, while it stands down.
  function automatic void note_write(logic [7:0] addr, logic [31:0] data, logic [3:0] strb);
    if (addr == CTRL && strb[0]) begin
      bench.ctrl_filter = data[0];
      bench.model.set_filter(data[0]);
      if (data[1]) bench.driver.clear_events();
    end
  endfunction

  // WRITE
  // The channels go in the given order with gap edges between their transfers. BREADY rises
  // bready_wait edges after BVALID is first seen, or is high from the start when bready_wait is
  // negative. With keep_response the write returns once BVALID is seen, and the next write is
  // presented while that response waits.
  task automatic write(logic [7:0] addr, logic [31:0] data, logic [3:0] strb, lead_t lead, int gap, int bready_wait,
                       bit keep_response);
    string      what = $sformatf("axi_split: write of %h with %h strobe %b (%s, gap %0d)", addr, data, strb,
                                 lead.name(), gap);
    logic [1:0] wanted = bench.axi_mapped(addr) ? RESP_OKAY : RESP_SLVERR;
    bit         address_shown = lead != DATA_FIRST;
    bit         data_shown = lead != ADDRESS_FIRST;
    bit         address_done = 0;
    bit         data_done = 0;
    bit         taken = 0;
    bit         answered = 0;
    int         first_edge = -1;
    int         take_edge = -1;
    int         response_edge = -1;
    int         old_wait = 2;
    int         start;
    logic [1:0] first_resp;

    arvalid = 0;
    rready = 0;
    set_address(address_shown, addr);
    set_data(data_shown, data, strb);
    bench.s_axi_awprot = 3'(bench.driver.random.next());
    bready = bready_wait < 0 && !response_open;
    drive_slot();
    start = edges;

    while (!answered) begin
      bit address_now;
      bit data_now;
      sample_edge();
      if (edges - start > EDGE_LIMIT) begin
        bench_error($sformatf("%s: no response within %0d axi_clk edges", what, EDGE_LIMIT));
        break;
      end
      address_now = seen_awvalid === 1'b1 && seen_awready === 1'b1;
      data_now = seen_wvalid === 1'b1 && seen_wready === 1'b1;

      // OLDER RESPONSE WAITING
      if (response_open) begin
        if (seen_bvalid !== 1'b1) bench_error($sformatf("%s: the previous BVALID fell before BREADY", what));
        if (seen_awready !== 1'b0 || seen_wready !== 1'b0) begin
          bench_error($sformatf("%s: AWREADY %b WREADY %b while the previous response waits", what, seen_awready,
                                seen_wready));
        end
        if (seen_bready === 1'b1) begin
          response_open = 0;
          bready = bready_wait < 0;
        end else if (--old_wait <= 0) begin
          bready = 1;
        end
        drive_slot();
        continue;
      end

      // CHANNELS BEFORE THE WRITE IS TAKEN
      if (!taken) begin
        if (seen_bvalid !== 1'b0) bench_error($sformatf("%s: BVALID %b before both channels transferred", what, seen_bvalid));
        if (address_done && seen_awready !== 1'b0) begin
          bench_error($sformatf("%s: AWREADY %b after the address transferred alone", what, seen_awready));
        end
        if (data_done && seen_wready !== 1'b0) begin
          bench_error($sformatf("%s: WREADY %b after the data transferred alone", what, seen_wready));
        end
        if (!address_done && seen_awready !== 1'b1) begin
          bench_error($sformatf("%s: AWREADY %b with no response pending and no address held", what, seen_awready));
        end
        if (!data_done && seen_wready !== 1'b1) begin
          bench_error($sformatf("%s: WREADY %b with no response pending and no data held", what, seen_wready));
        end

      // RESPONSE
      end else begin
        if (seen_awready !== 1'b0 || seen_wready !== 1'b0) begin
          bench_error($sformatf("%s: AWREADY %b WREADY %b with the response pending", what, seen_awready, seen_wready));
        end
        if (seen_bvalid === 1'b1) begin
          if (response_edge < 0) begin
            response_edge = edges;
            first_resp = seen_bresp;
            if (seen_bresp !== wanted) bench_error($sformatf("%s: BRESP %b, expected %b", what, seen_bresp, wanted));
          end else if (seen_bresp !== first_resp) begin
            bench_error($sformatf("%s: BRESP changed from %b to %b before BREADY", what, first_resp, seen_bresp));
          end
          if (seen_bready === 1'b1) answered = 1;
        end else if (response_edge >= 0) begin
          bench_error($sformatf("%s: BVALID fell before BREADY", what));
          answered = 1;
        end else if (edges - take_edge == RESPONSE_EDGES) begin
          bench_error($sformatf("%s: BVALID %b at the axi_clk edge after the one that took the write, expected 1", what,
                                seen_bvalid));
        end
      end

      // TRANSFERS AT THIS EDGE
      if (address_now && !address_done) begin
        address_done = 1;
        if (first_edge < 0) first_edge = edges;
      end
      if (data_now && !data_done) begin
        data_done = 1;
        if (first_edge < 0) first_edge = edges;
      end
      if (!taken && address_done && data_done) begin
        taken = 1;
        take_edge = edges;
        note_write(addr, data, strb);
        if (lead != TOGETHER && take_edge - first_edge - 1 != gap) begin
          bench_error($sformatf("%s: the channels transferred %0d edges apart", what, take_edge - first_edge));
        end
      end

      // INPUTS AFTER THIS EDGE
      if (address_now) begin
        address_shown = 0;
        set_address(0, addr);
      end
      if (data_now) begin
        data_shown = 0;
        set_data(0, data, strb);
      end
      if (first_edge >= 0 && !taken && edges - first_edge >= gap) begin
        if (!address_done && !address_shown) begin
          address_shown = 1;
          set_address(1, addr);
        end
        if (!data_done && !data_shown) begin
          data_shown = 1;
          set_data(1, data, strb);
        end
      end
      if (response_edge >= 0 && !answered) begin
        if (keep_response) begin
          response_open = 1;
          break;
        end
        if (bready_wait >= 0 && edges - response_edge >= bready_wait) bready = 1;
      end
      if (!answered) drive_slot();
    end

    set_address(0, addr);
    set_data(0, data, strb);
    bready = 0;
    drive_slot();
    if (!response_open) begin
      sample_edge();
      if (seen_bvalid !== 1'b0 || seen_awready !== 1'b1 || seen_wready !== 1'b1) begin
        bench_error($sformatf("%s: BVALID %b AWREADY %b WREADY %b after the response, expected 0 1 1", what, seen_bvalid,
                              seen_awready, seen_wready));
      end
    end
    if (addr == CTRL && strb[0]) filter_written = data[0];
    writes_done++;
  endtask

  // READ
  // CTRL is expected as last written, and an event counter as the bench's tally when the read is
  // taken, which is what the bench's checker expects.
  task automatic read(logic [7:0] addr, int rready_wait, string what);
    logic [31:0] wanted = '0;
    logic [1:0]  resp_wanted = bench.axi_mapped(addr) ? RESP_OKAY : RESP_SLVERR;
    bit          taken = 0;
    bit          answered = 0;
    int          take_edge = -1;
    int          response_edge = -1;
    int          start;
    logic [33:0] first_answer;

    arvalid = 1;
    araddr = addr;
    rready = rready_wait < 0;
    bench.s_axi_arprot = 3'(bench.driver.random.next());
    drive_slot();
    start = edges;

    while (!answered) begin
      sample_edge();
      if (edges - start > EDGE_LIMIT) begin
        bench_error($sformatf("%s: no read response within %0d axi_clk edges", what, EDGE_LIMIT));
        break;
      end
      if (!taken) begin
        if (seen_rvalid !== 1'b0) bench_error($sformatf("%s: RVALID %b before the read was taken", what, seen_rvalid));
        if (seen_arready !== 1'b1) bench_error($sformatf("%s: ARREADY %b with no read response pending", what, seen_arready));
        if (seen_arvalid === 1'b1 && seen_arready === 1'b1) begin
          taken = 1;
          take_edge = edges;
          wanted = addr == CTRL ? {31'd0, filter_written} : bench.axi_read_value(addr);
          arvalid = 0;
          araddr = ~addr;
        end
      end else begin
        if (seen_arready !== 1'b0) bench_error($sformatf("%s: ARREADY %b with the read response pending", what, seen_arready));
        if (seen_rvalid === 1'b1) begin
          if (response_edge < 0) begin
            response_edge = edges;
            first_answer = {seen_rresp, seen_rdata};
            if (seen_rresp !== resp_wanted || seen_rdata !== wanted) begin
              bench_error($sformatf("%s: read of %h answered %b with %h, expected %b with %h", what, addr, seen_rresp,
                                    seen_rdata, resp_wanted, wanted));
            end
          end else if ({seen_rresp, seen_rdata} !== first_answer) begin
            bench_error($sformatf("%s: RRESP or RDATA changed before RREADY", what));
          end
          if (seen_rready === 1'b1) answered = 1;
        end else if (response_edge >= 0) begin
          bench_error($sformatf("%s: RVALID fell before RREADY", what));
          answered = 1;
        end else if (edges - take_edge == RESPONSE_EDGES) begin
          bench_error($sformatf("%s: RVALID 0 at the axi_clk edge after the one that took the read", what));
        end
      end
      if (response_edge >= 0 && rready_wait >= 0 && edges - response_edge >= rready_wait) rready = 1;
      if (!answered) drive_slot();
    end

    arvalid = 0;
    rready = 0;
    drive_slot();
    sample_edge();
    if (seen_rvalid !== 1'b0 || seen_arready !== 1'b1) begin
      bench_error($sformatf("%s: RVALID %b ARREADY %b after the read response, expected 0 1", what, seen_rvalid,
                            seen_arready));
    end
    reads_done++;
  endtask

  task automatic read_ctrl(string what);
    read(CTRL, reads_done % 3 - 1, $sformatf("axi_split: CTRL after %s", what));
  endtask

  // Registers read after four idle cycles, as the bench's own audit reads them.
  task automatic audit(string what);
    bench.wait_cycles(8);
    read_ctrl(what);
    for (int a = 8'h10; a <= 8'h2C; a += 4) read(8'(a), 0, $sformatf("axi_split: event counter %h after %s", 8'(a), what));
  endtask

  function automatic logic [31:0] ctrl_value(bit filter, bit clear);
    return {30'd0, clear, filter};
  endfunction

  // The event counters are read against the bench's tally, which is cleared at the edge that takes
  // the write.
  task automatic clear_in_traffic(lead_t lead, int gap);
    bench.driver.mode = MODE_WORKLOAD;
    bench.driver.in_order = 1;
    bench.driver.pool.delete();
    for (int i = 0; i < 8; i++) bench.driver.pool.push_back(bench.fresh_granule());
    bench.wait_cycles(100);
    bench.driver.empty_flushes = 1;
    write(CTRL, ctrl_value(1, 1), 4'h1, lead, gap, 1, 0);
    bench.driver.empty_flushes = 0;
    bench.wait_cycles(30);
    bench.stop_traffic("axi_split: CLEAR_EVENTS in traffic");
    audit($sformatf("CLEAR_EVENTS in traffic (%s, gap %0d)", lead.name(), gap));
  endtask

  task automatic filter_reaches_loads(int answer, string what);
    instruction load = bench.load_at(bench.fresh_granule(), 8'hFF, bench.driver.now + 1, 0);
    bench.expect_answer(load, answer, what);
  endtask

  task automatic run();
    int bready_waits [8] = '{0, -1, 3, 1, 2, 0, -1, 0};
    int k = 0;
    take_bench();
    filter_written = 1;
    read_ctrl("the AXI reset");

    // CTRL WITH EITHER CHANNEL FIRST
    for (int gap = 0; gap <= 3; gap++) begin
      for (int i = 0; i < 2; i++) begin
        lead_t lead = i == 0 ? ADDRESS_FIRST : DATA_FIRST;
        write(CTRL, ctrl_value(!filter_written, 0), 4'hF, lead, gap, bready_waits[k % 8], 0);
        read_ctrl($sformatf("%s gap %0d", lead.name(), gap));
        k++;
      end
    end
    for (int i = 0; i < 2; i++) begin
      write(CTRL, ctrl_value(!filter_written, 0), 4'hF, TOGETHER, 0, i, 0);
      read_ctrl("a write with both channels together");
    end

    // STROBE 0 LOW AND OTHER OFFSETS
    write(CTRL, ctrl_value(!filter_written, 0), 4'hE, DATA_FIRST, 1, 0, 0);
    read_ctrl("a write without strobe 0");
    write(CTRL, ctrl_value(!filter_written, 0), 4'hE, ADDRESS_FIRST, 0, 0, 0);
    read_ctrl("a write without strobe 0");
    write(8'h08, ctrl_value(!filter_written, 0), 4'hF, ADDRESS_FIRST, 1, 0, 0);
    read_ctrl("an unmapped write");
    write(8'h01, ctrl_value(!filter_written, 0), 4'hF, DATA_FIRST, 2, 3, 0);
    read_ctrl("an unaligned write");
    write(8'h30, ctrl_value(!filter_written, 0), 4'hF, DATA_FIRST, 0, -1, 0);
    write(8'h10, 32'hFFFF_FFFF, 4'hF, ADDRESS_FIRST, 3, 0, 0);
    read_ctrl("writes elsewhere");

    // NEXT WRITE PRESENTED WHILE A RESPONSE WAITS
    write(CTRL, ctrl_value(!filter_written, 0), 4'hF, TOGETHER, 0, 0, 1);
    write(CTRL, ctrl_value(!filter_written, 0), 4'hF, ADDRESS_FIRST, 1, 0, 1);
    write(CTRL, ctrl_value(!filter_written, 0), 4'hF, DATA_FIRST, 2, 1, 0);
    read_ctrl("writes presented while a response waited");

    // FILTER_EN AT THE LOADS
    write(CTRL, ctrl_value(0, 0), 4'h1, DATA_FIRST, 3, 3, 0);
    read_ctrl("FILTER_EN cleared by a split write");
    filter_reaches_loads(ANSWER_NONE, "axi_split: load after FILTER_EN 0");
    write(CTRL, ctrl_value(1, 0), 4'h1, ADDRESS_FIRST, 3, 2, 0);
    read_ctrl("FILTER_EN set by a split write");
    filter_reaches_loads(ANSWER_CLEAR, "axi_split: load after FILTER_EN 1");

    // CLEAR_EVENTS
    clear_in_traffic(ADDRESS_FIRST, 2);
    clear_in_traffic(DATA_FIRST, 3);

    $display("axi_split: %0d writes and %0d reads over %0d axi_clk edges", writes_done, reads_done, edges);
    hand_back();
  endtask

  initial begin
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 0;
    arvalid = 0;
    araddr = '0;
    rready = 0;
    edges = 0;
    response_open = 0;
    writes_done = 0;
    reads_done = 0;
    if ($test$plusargs("axi_split")) run();
  end

endmodule
