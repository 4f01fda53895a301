// Positions, head fields and data patterns for the row testbench
package rtr_row_tb_pkg;

  localparam int DEPTH = rtr_pkg::VC_DEPTH;
  localparam int TILES = 8;
  localparam int PARTIES = 3 * TILES;

  // Bench ports of a tile, party = 3 * tile + port
  localparam int LOC = 0;
  localparam int YP = 1;
  localparam int YM = 2;

  // Station counter words
  localparam int ST_LOC = 0;
  localparam int ST_XE = 1;
  localparam int ST_XW = 2;
  localparam int ST_YP = 3;
  localparam int ST_YM = 4;

  // Tile register words
  localparam int REG_CTRL = 'h00;
  localparam int REG_PRIO = 'h01;
  localparam int REG_POS = 'h02;
  localparam int REG_STATUS = 'h03;
  localparam int REG_SEM_FLAGS = 'h04;
  localparam int REG_SEM_TARGET = 'h10;
  localparam int REG_SEM_COUNT = 'h20;

  localparam int KIND_WRITE = 0;
  localparam int KIND_TOKEN = 1;

  localparam int XY = 0;
  localparam int YX = 1;

  // Folded ring map
  function automatic int logical_of(int physical);
    return (physical % 2 == 0) ? physical / 2 : 7 - (physical - 1) / 2;
  endfunction

  function automatic int physical_of(int logical);
    return (logical <= 3) ? 2 * logical : 15 - 2 * logical;
  endfunction

  // Station word of an X hop: X+ is east on even tiles
  function automatic int x_station(int tile, int dir);
    return ((tile % 2 == 0) == (dir == 0)) ? ST_XE : ST_XW;
  endfunction

  function automatic int y_station(int port);
    return (port == YP) ? ST_YP : ST_YM;
  endfunction

  function automatic string station_name(int word);
    case (word)
      ST_LOC: return "loc";
      ST_XE: return "xe";
      ST_XW: return "xw";
      ST_YP: return "yp";
      default: return "ym";
    endcase
  endfunction

  function automatic string party_name(int party);
    string port_name;
    case (party % 3)
      LOC: port_name = "loc";
      YP: port_name = "yp";
      default: port_name = "ym";
    endcase
    return $sformatf("tile %0d %s", party / 3, port_name);
  endfunction

  // AHB byte addresses
  function automatic logic [31:0] tile_reg_addr(int tile, int word);
    return 32'((tile << 13) | (word << 2));
  endfunction

  function automatic logic [31:0] station_addr(int tile, int word);
    return 32'((tile << 13) | (1 << 12) | (word << 2));
  endfunction

  // Head flit
  function automatic logic [127:0] make_head(int kind, bit mcast, bit mc_dir, int dest_x, int dest_y,
                                             int mc_len, int src_x, int src_y, int addr, int inc,
                                             int id, logic [31:0] fill);
    logic [127:0] head;
    head = '0;
    head[1:0] = 2'(kind);
    head[2] = mcast;
    head[3] = mc_dir;
    head[6:4] = 3'(dest_x);
    head[9:7] = 3'(dest_y);
    head[12:10] = 3'(mc_len);
    head[15:13] = 3'(src_x);
    head[18:16] = 3'(src_y);
    head[31:19] = 13'(fill);
    head[47:32] = 16'(addr);
    head[63:48] = 16'(inc);
    head[95:64] = 32'(id);
    head[127:96] = fill ^ 32'hA5C3_0F69;
    return head;
  endfunction

  function automatic int head_id(logic [127:0] head);
    return int'(head[95:64]);
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h7FEB_352D;
    h = h ^ (h >> 15);
    h = h * 32'h846C_A68B;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // Data flit k of packet id
  function automatic logic [127:0] data_flit(int id, int k);
    logic [127:0] data;
    for (int w = 0; w < 4; w++) begin
      data[32*w +: 32] = mix(32'(id * 16 + k * 4 + w) ^ 32'h1F3D_5B79);
    end
    return data;
  endfunction

  // Workload data, the two complementary patterns
  function automatic logic [127:0] virus_flit(bit phase);
    return phase ? {64{2'b10}} : {64{2'b01}};
  endfunction

endpackage
