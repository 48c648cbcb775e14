// AXI4-Lite control and status registers with the event counters.
module lsq_axi_regs (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        core_rst,
  input  logic        axi_hold_rst,

  // AXI4-LITE
  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // CONTROL AND STATUS
  output logic        filter_enable,
  input  logic        queue_empty,
  input  logic        saturated,

  // EVENTS IN THIS CLK CYCLE
  input  logic [1:0]  evt_loads,
  input  logic [1:0]  evt_clear,
  input  logic        evt_search,
  input  logic        evt_forward,
  input  logic [2:0]  evt_replay,
  input  logic        evt_squash,
  input  logic [1:0]  evt_drain,
  input  logic        evt_flush,

  input  logic        scan_en
);

  localparam int EVENTS = 8;

  localparam logic [7:0] CTRL_OFFSET   = 8'h00;
  localparam logic [7:0] STATUS_OFFSET = 8'h04;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        axi_rst;
  logic        address_taken;
  logic        data_taken;
  logic        address_held;            // the address channel has transferred, the data not yet
  logic        data_held;               // the data channel has transferred, the address not yet
  logic [7:0]  held_address;
  logic [1:0]  held_data;
  logic        held_strobe;
  logic [7:0]  write_address;
  logic [1:0]  write_data;
  logic        write_strobe;
  logic        write_taken;
  logic        write_pending;
  logic        ctrl_write;
  logic        clear_events;            // one axi_clk cycle after a CLEAR_EVENTS write
  logic        read_taken;
  logic        read_pending;
  logic        read_capture;
  logic        read_data_clk;
  logic [31:0] read_value;
  logic        clear_seen;
  logic        clear_now;

  logic [2:0]  event_increment [EVENTS];
  logic [31:0] event_count [EVENTS];

  // Offsets that answer OKAY: CTRL, STATUS and the eight counters from 0x10.
  function automatic logic offset_mapped(input logic [7:0] offset);
    case (offset)
      8'h00, 8'h04, 8'h10, 8'h14, 8'h18, 8'h1C, 8'h20, 8'h24, 8'h28, 8'h2C: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  assign axi_rst = !s_axi_aresetn | axi_hold_rst;

  // WRITE CHANNEL
  // The address and data channels transfer independently. A channel that transfers alone
  // keeps its address, or its data bits and strobe, and holds its READY low until the other
  // channel transfers. The write is taken at the edge at which both have transferred.
  assign address_taken = s_axi_awvalid & s_axi_awready;
  assign data_taken = s_axi_wvalid & s_axi_wready;
  assign write_taken = (address_held | address_taken) & (data_held | data_taken);
  assign write_pending = write_taken | (s_axi_bvalid & !s_axi_bready);

  assign write_address = address_held ? held_address : s_axi_awaddr;
  assign write_data = data_held ? held_data : s_axi_wdata[1:0];
  assign write_strobe = data_held ? held_strobe : s_axi_wstrb[0];

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      address_held <= (address_held | address_taken) & !write_taken;
      data_held <= (data_held | data_taken) & !write_taken;
      s_axi_awready <= !write_pending & !((address_held | address_taken) & !write_taken);
      s_axi_wready <= !write_pending & !((data_held | data_taken) & !write_taken);
      s_axi_bvalid <= write_pending;
      if (write_taken) begin
        s_axi_bresp <= offset_mapped(write_address) ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (address_taken) begin
      held_address <= s_axi_awaddr;
    end
    if (data_taken) begin
      held_data <= s_axi_wdata[1:0];
      held_strobe <= s_axi_wstrb[0];
    end
  end

  // CTRL
  assign ctrl_write = write_taken & (write_address == CTRL_OFFSET) & write_strobe;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      filter_enable <= 1'b1;
      clear_events <= 1'b0;
    end else begin
      if (ctrl_write) begin
        filter_enable <= write_data[0];
      end
      clear_events <= ctrl_write & write_data[1];
    end
  end

  // READ CHANNEL
  assign read_taken = s_axi_arvalid & s_axi_arready;
  assign read_pending = read_taken | (s_axi_rvalid & !s_axi_rready);

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_arready <= !read_pending;
      s_axi_rvalid <= read_pending;
    end
  end

  // READ DATA
  always_comb begin
    read_value = '0;
    case (s_axi_araddr)
      CTRL_OFFSET: read_value[0] = filter_enable;
      STATUS_OFFSET: read_value[1:0] = {saturated, queue_empty};
      8'h10: read_value = event_count[0];
      8'h14: read_value = event_count[1];
      8'h18: read_value = event_count[2];
      8'h1C: read_value = event_count[3];
      8'h20: read_value = event_count[4];
      8'h24: read_value = event_count[5];
      8'h28: read_value = event_count[6];
      8'h2C: read_value = event_count[7];
      default: read_value = '0;
    endcase
  end

  assign read_capture = axi_rst | read_taken;

  lsq_clock_gate u_read_data_gate (
    .clk       (axi_clk),
    .enable    (read_capture),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (axi_rst) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= offset_mapped(s_axi_araddr) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // EVENT CLEAR IN CLK
  // clear_events lasts two clk cycles. Only the first clears, so that events in the
  // cycle after the write is taken are counted.
  always_ff @(posedge clk) begin
    clear_seen <= clear_events;
  end

  assign clear_now = clear_events & !clear_seen;

  // EVENT COUNTERS
  assign event_increment[0] = {1'b0, evt_loads};
  assign event_increment[1] = {1'b0, evt_clear};
  assign event_increment[2] = {2'b00, evt_search};
  assign event_increment[3] = {2'b00, evt_forward};
  assign event_increment[4] = evt_replay;
  assign event_increment[5] = {2'b00, evt_squash};
  assign event_increment[6] = {1'b0, evt_drain};
  assign event_increment[7] = {2'b00, evt_flush};

  for (genvar i = 0; i < EVENTS; i++) begin : g_event
    logic        counter_enable;
    logic        counter_clk;
    logic [31:0] count;

    assign counter_enable = core_rst | clear_now | (event_increment[i] != 3'd0);

    lsq_clock_gate u_gate (
      .clk       (clk),
      .enable    (counter_enable),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (core_rst) begin
        count <= '0;
      end else if (clear_now) begin
        count <= {29'd0, event_increment[i]};
      end else begin
        count <= count + {29'd0, event_increment[i]};
      end
    end

    assign event_count[i] = count;
  end

endmodule
