// The station below each tile holds one flop of the reset pipeline, the tile's five flit
// counters and one hop of the configuration chain. Requests travel east and stop at the
// station whose index they carry, and answers travel west. A ready level travels west
// with the answers as the AND of every cfg_rdy from here to the east end.
module rtr_station #(
  parameter logic [2:0] TILE_INDEX = 3'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        tile_rst_n,

  input  logic        loc_wr_valid,
  input  logic        xe_out_valid,
  input  logic        xw_out_valid,
  input  logic        yp_out_valid,
  input  logic        ym_out_valid,

  input  logic        request_in_valid,
  input  logic        request_in_write,
  input  logic [2:0]  request_in_tile,
  input  logic        request_in_counter,
  input  logic [5:0]  request_in_word,
  input  logic [31:0] request_in_wdata,
  output logic        request_out_valid,
  output logic        request_out_write,
  output logic [2:0]  request_out_tile,
  output logic        request_out_counter,
  output logic [5:0]  request_out_word,
  output logic [31:0] request_out_wdata,

  input  logic        answer_in_valid,
  input  logic [31:0] answer_in_data,
  input  logic        tiles_rdy_in,
  output logic        answer_out_valid,
  output logic [31:0] answer_out_data,
  output logic        tiles_rdy_out,

  output logic        cfg_req,
  output logic        cfg_write,
  output logic [5:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,
  input  logic        cfg_rdy
);

  // Reset stage
  // The eight stations' reset flops are logically identical. We keep each one so that
  // synthesis does not merge them into one flop driving the whole row.
  (* keep *)
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // Request hop
  // Counter writes are decoded before the hop register so that the select of each
  // counter's load comes straight from a flop, ahead of its 32-bit increment.
  logic       request_hit;
  logic       counter_req;
  logic [4:0] counter_write;

  assign request_hit = request_in_valid && (request_in_tile == TILE_INDEX);

  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      request_out_valid <= 1'b0;
      cfg_req           <= 1'b0;
      counter_req       <= 1'b0;
      counter_write     <= '0;
    end else begin
      request_out_valid <= request_in_valid && !request_hit;
      cfg_req           <= request_hit && !request_in_counter;
      counter_req       <= request_hit && request_in_counter;
      for (int k = 0; k < 5; k++) begin
        counter_write[k] <= request_hit && request_in_counter && request_in_write && (request_in_word[2:0] == 3'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    request_out_write   <= request_in_write;
    request_out_tile    <= request_in_tile;
    request_out_counter <= request_in_counter;
    request_out_word    <= request_in_word;
    request_out_wdata   <= request_in_wdata;
  end

  assign cfg_write = request_out_write;
  assign cfg_addr  = request_out_word;
  assign cfg_wdata = request_out_wdata;

  // Flit counters
  // The tile registers tile_rst_n once more, so the counters take their reset from a second
  // flop of their own and clear in exactly the cycles in which the tile is held in reset. A
  // flit that the tile still shows in its first reset cycle is then not counted.
  logic             count_rst_n;
  logic [4:0]       flit_sent;
  logic [4:0][31:0] flit_count;

  (* keep *)
  always_ff @(posedge clk) begin
    count_rst_n <= tile_rst_n;
  end

  assign flit_sent = {ym_out_valid, yp_out_valid, xw_out_valid, xe_out_valid, loc_wr_valid};

  for (genvar k = 0; k < 5; k++) begin : g_counter
    logic [31:0] count_base;

    assign count_base = counter_write[k] ? request_out_wdata : flit_count[k];

    always_ff @(posedge clk) begin
      if (!count_rst_n) begin
        flit_count[k] <= '0;
      end else begin
        flit_count[k] <= count_base + 32'(flit_sent[k]);
      end
    end
  end

  logic [31:0] count_rdata;

  assign count_rdata = (request_out_word[2:0] < 3'd5) ? flit_count[request_out_word[2:0]] : '0;

  // Answer hop
  logic        local_valid;
  logic [31:0] counter_answer;
  logic [31:0] local_data;

  assign local_valid    = counter_req || cfg_ack;
  assign counter_answer = request_out_write ? '0 : count_rdata;
  assign local_data     = counter_req ? counter_answer : cfg_rdata;

  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      answer_out_valid <= 1'b0;
      tiles_rdy_out    <= 1'b0;
    end else begin
      answer_out_valid <= local_valid || answer_in_valid;
      tiles_rdy_out    <= cfg_rdy && tiles_rdy_in;
    end
  end

  always_ff @(posedge clk) begin
    answer_out_data <= local_valid ? local_data : answer_in_data;
  end

endmodule
