module irb_axi_slave
  import irb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       core_ready,

  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [11:0]                s_axi_awaddr,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  output logic [1:0]                 s_axi_bresp,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  input  logic [11:0]                s_axi_araddr,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,

  output logic                       request,
  output logic [11:0]                request_address,
  output logic [31:0]                request_data,
  input  logic                       acknowledge,

  output logic [TABLE_BITS-1:0]      stage,
  input  logic                       glean_trap,
  input  logic [LANES-1:0][3:0]      lane_status
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_REQUEST,
    STATE_WAIT,
    STATE_WRITE_RESPONSE,
    STATE_READ,
    STATE_READ_RESPONSE
  } state_t;

  state_t      state;
  logic        address_held;
  logic        data_held;
  logic        address_taken;
  logic        data_taken;
  logic        read_taken;
  logic        address_held_next;
  logic        data_held_next;
  logic        stay_idle;
  logic [11:0] write_address;
  logic [3:0]  write_strobe;
  logic [11:0] read_address;
  logic        write_address_clk;
  logic        write_data_clk;
  logic        read_address_clk;
  logic        read_data_clk;
  logic        config_hit;
  logic        commit_hit;
  logic        stage_hit;
  logic        status_hit;
  logic        select_ok;
  logic        write_error;
  logic [1:0]  commit_table;
  logic [2:0]  commit_select;

  assign address_taken = s_axi_awready && s_axi_awvalid;
  assign data_taken = s_axi_wready && s_axi_wvalid;
  assign read_taken = s_axi_arready && s_axi_arvalid;
  assign address_held_next = address_held || address_taken;
  assign data_held_next = data_held || data_taken;
  assign stay_idle = (state == STATE_IDLE) && !(address_held_next && data_held_next) && !read_taken;

  // write decode
  assign commit_table = request_data[1:0];
  assign commit_select = request_data[6:4];
  assign config_hit = (write_address == ADDR_CONFIG);
  assign commit_hit = (write_address == ADDR_COMMIT);
  assign stage_hit = (write_address[11:5] == ADDR_STAGE[11:5]) && (write_address[1:0] == 2'b00);
  assign status_hit = (write_address[11:4] == ADDR_STATUS[11:4]) && (write_address[1:0] == 2'b00);

  always_comb begin
    case (commit_table)
      TABLE_ADJ_WORD: select_ok = (4'(commit_select) < 4'(ADJ_WAYS));
      TABLE_ADJ_PAIR: select_ok = (4'(commit_select) < 4'(ADJ_WAYS / 2));
      default: select_ok = 1'b1;
    endcase
  end

  assign write_error = (write_strobe != 4'hF) ||
                       !(config_hit || (commit_hit && select_ok) || stage_hit || status_hit);

  // transaction state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      request <= 1'b0;
    end else begin
      s_axi_awready <= stay_idle && core_ready && !address_held_next && s_axi_awvalid;
      s_axi_wready <= stay_idle && core_ready && !data_held_next && s_axi_wvalid;
      s_axi_arready <= stay_idle && core_ready && !address_held_next && !data_held_next &&
                       !s_axi_awvalid && !s_axi_wvalid && s_axi_arvalid;
      address_held <= address_held_next;
      data_held <= data_held_next;

      case (state)
        STATE_DECODE: begin
          address_held <= 1'b0;
          data_held <= 1'b0;
          if (write_error || stage_hit) begin
            s_axi_bvalid <= 1'b1;
            state <= STATE_WRITE_RESPONSE;
          end else begin
            state <= STATE_REQUEST;
          end
        end
        STATE_REQUEST: begin
          if (!acknowledge) begin
            request <= 1'b1;
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (acknowledge) begin
            request <= 1'b0;
            s_axi_bvalid <= 1'b1;
            state <= STATE_WRITE_RESPONSE;
          end
        end
        STATE_WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= STATE_IDLE;
          end
        end
        STATE_READ: begin
          s_axi_rvalid <= 1'b1;
          state <= STATE_READ_RESPONSE;
        end
        STATE_READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= STATE_IDLE;
          end
        end
        // idle, and the unused state code
        default: begin
          if (address_held_next && data_held_next) begin
            state <= STATE_DECODE;
          end else if (read_taken) begin
            state <= STATE_READ;
          end
        end
      endcase
    end
  end

  // write address and data, held until both are in
  irb_clock_gate u_write_address_gate (
    .clk       (clk),
    .enable    (address_taken),
    .scan_en   (scan_en),
    .gated_clk (write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    write_address <= s_axi_awaddr;
  end

  irb_clock_gate u_write_data_gate (
    .clk       (clk),
    .enable    (data_taken),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    request_data <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
  end

  always_ff @(posedge clk) begin
    if (state == STATE_DECODE) begin
      s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  assign request_address = write_address;

  // staging buffer
  for (genvar word = 0; word < TABLE_BITS / 32; word++) begin : gen_stage
    logic        stage_clk;
    logic [31:0] stage_word;

    irb_clock_gate u_gate (
      .clk       (clk),
      .enable    ((state == STATE_DECODE) && !write_error && stage_hit && (write_address[4:2] == 3'(word))),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_word <= request_data;
    end

    assign stage[32*word +: 32] = stage_word;
  end

  // read
  irb_clock_gate u_read_address_gate (
    .clk       (clk),
    .enable    (read_taken),
    .scan_en   (scan_en),
    .gated_clk (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_address <= s_axi_araddr;
  end

  irb_clock_gate u_read_data_gate (
    .clk       (clk),
    .enable    (state == STATE_READ),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  // status and config are read straight from the core domain, whose clock is synchronous
  always_ff @(posedge read_data_clk) begin
    s_axi_rresp <= RESP_OKAY;
    s_axi_rdata <= '0;
    if (read_address == ADDR_ID) begin
      s_axi_rdata <= BLOCK_ID;
    end else if (read_address == ADDR_CONFIG) begin
      s_axi_rdata <= {31'b0, glean_trap};
    end else if (read_address == ADDR_COMMIT) begin
      s_axi_rdata <= '0;
    end else if ((read_address[11:5] == ADDR_STAGE[11:5]) && (read_address[1:0] == 2'b00)) begin
      s_axi_rdata <= stage[32*read_address[4:2] +: 32];
    end else if ((read_address[11:4] == ADDR_STATUS[11:4]) && (read_address[1:0] == 2'b00)) begin
      s_axi_rdata <= {28'b0, lane_status[read_address[3:2]]};
    end else begin
      s_axi_rresp <= RESP_SLVERR;
    end
  end

`ifndef SYNTHESIS
  // checks start once a reset has been seen, since control registers power up unknown
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(address_taken && read_taken) && !(data_taken && read_taken));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    request |-> $stable(request_data) && $stable(request_address) && $stable(stage));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    s_axi_awready || s_axi_wready || s_axi_arready |-> state == STATE_IDLE);
`endif

endmodule
