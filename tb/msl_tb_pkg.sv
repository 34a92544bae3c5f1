// ----------------------------------------------------------------------------
// msl_tb_pkg.sv
// Testbench hashes, register map and case records
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package msl_tb_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h001;
  localparam logic [11:0] ADDR_COMMAND    = 12'h002;
  localparam logic [11:0] ADDR_ARG_VLAN   = 12'h003;
  localparam logic [11:0] ADDR_ARG_INDEX  = 12'h004;
  localparam logic [11:0] ADDR_ARG_FLAGS  = 12'h005;
  localparam logic [11:0] ADDR_ARG_SRC0   = 12'h008;
  localparam logic [11:0] ADDR_ARG_GRP0   = 12'h00C;
  localparam logic [11:0] ADDR_RESULT     = 12'h010;
  localparam logic [11:0] ADDR_RESULT_LOC = 12'h011;
  localparam logic [11:0] ADDR_WIN_INDEX  = 12'h020;
  localparam logic [11:0] ADDR_WIN_DATA0  = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h4D534C01;

  localparam int OP_INSERT = 1;
  localparam int OP_DELETE = 2;

  localparam int CODE_INSERTED  = 0;
  localparam int CODE_UPDATED   = 1;
  localparam int CODE_DELETED   = 2;
  localparam int CODE_NOT_FOUND = 3;
  localparam int CODE_ZERO      = 4;
  localparam int CODE_FOLD_FULL = 5;
  localparam int CODE_CUCKOO    = 6;
  localparam int CODE_OPCODE    = 7;
  localparam int CODE_OVERFLOW  = 8;

  localparam int SPACE_SRC_FOLD   = 0;
  localparam int SPACE_GRP_FOLD   = 1;
  localparam int SPACE_CUCKOO     = 2;
  localparam int SPACE_COUNTS     = 3;
  localparam int SPACE_SRC_STASH  = 4;
  localparam int SPACE_GRP_STASH  = 5;
  localparam int SPACE_CUCKOO_STASH = 6;

  // ==========================================================================
  // Hashes
  // ==========================================================================

  // Remainder of message * x^8, most significant message bit first
  function automatic logic [7:0] fold_row(input logic [127:0] address, input logic [7:0] poly);
    /*verilator no_inline_task*/
    logic [7:0] crc;
    logic       feedback;
    crc = 8'h00;
    for (int i = 127; i >= 0; i--) begin
      feedback = crc[7] ^ address[i];
      crc      = {crc[6:0], 1'b0} ^ (feedback ? poly : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic [9:0] cuckoo_hash(input logic [33:0] key, input logic [9:0] poly);
    /*verilator no_inline_task*/
    logic [9:0] crc;
    logic       feedback;
    crc = 10'h000;
    for (int i = 33; i >= 0; i--) begin
      feedback = crc[9] ^ key[i];
      crc      = {crc[8:0], 1'b0} ^ (feedback ? poly : 10'h000);
    end
    return crc;
  endfunction

  function automatic logic [7:0] fold_row_of_way(input logic [127:0] address, input int way);
    return fold_row(address, way == 0 ? 8'h07 : 8'h1D);
  endfunction

  function automatic logic [9:0] cuckoo_index(input logic [11:0] vlan, input logic [10:0] sid,
                                              input logic [10:0] gid, input int way);
    logic [9:0] poly;
    case (way)
      0:       poly = 10'h233;
      1:       poly = 10'h3D9;
      2:       poly = 10'h175;
      default: poly = 10'h2B9;
    endcase
    return cuckoo_hash({vlan, sid, gid}, poly);
  endfunction

  function automatic logic [63:0] cuckoo_word(input logic [11:0] vlan, input logic [10:0] sid,
                                              input logic [10:0] gid, input logic [15:0] index,
                                              input logic [11:0] flags);
    logic [62:0] body;
    body = {1'b1, vlan, sid, gid, index, flags};
    return {^body, body};
  endfunction

  // x^8+x^2+x+1 times x^8+x^4+x^3+x^2+1: any multiple of it leaves both fold rows unchanged
  localparam logic [16:0] FOLD_KERNEL = 17'h1_1A53;

  // ==========================================================================
  // Case records
  // ==========================================================================

  localparam logic [7:0] KIND_INSERT = 8'h01;
  localparam logic [7:0] KIND_DELETE = 8'h02;
  localparam logic [7:0] KIND_PROBE  = 8'h03;
  localparam logic [7:0] KIND_END    = 8'hFF;

  typedef logic [383:0] record_t;

  typedef struct packed {
    logic [11:0]  vlan;
    logic [127:0] src;
    logic [127:0] grp;
  } key_t;

  function automatic logic [7:0]   record_kind(input record_t r);     return r[383:376]; endfunction
  function automatic logic [7:0]   record_expect(input record_t r);   return r[375:368]; endfunction
  function automatic logic [15:0]  record_sid(input record_t r);      return r[367:352]; endfunction
  function automatic logic [15:0]  record_gid(input record_t r);      return r[351:336]; endfunction
  function automatic logic [11:0]  record_vlan(input record_t r);     return r[331:320]; endfunction
  function automatic logic [15:0]  record_index(input record_t r);    return r[319:304]; endfunction
  function automatic logic [11:0]  record_flags(input record_t r);    return r[299:288]; endfunction
  function automatic logic         record_located(input record_t r);  return r[287];     endfunction
  function automatic logic [12:0]  record_location(input record_t r); return r[268:256]; endfunction
  function automatic logic [127:0] record_src(input record_t r);      return r[255:128]; endfunction
  function automatic logic [127:0] record_grp(input record_t r);      return r[127:0];   endfunction

endpackage
