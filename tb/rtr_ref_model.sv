`timescale 1ns/1ps

package rtr_ref_model;

  import rtr_pkg::*;
  import rtr_tb_pkg::*;

  // outputs 0 to 3 are the link ports, 4 and 5 the host ejection channels
  localparam int OUT_HOST_REQ = 4;
  localparam int OUT_HOST_RSP = 5;
  localparam int NUM_OUTS = 6;
  localparam int SRC_HOST = 4;
  localparam int NUM_SRCS = 5;

  typedef struct packed {
    logic [NUM_OUTS-1:0] outputs;
    logic [NUM_OUTS-1:0][3:0] vns;
  } route_t;

  // class methods are compiled out of line, which keeps the bench quick to build. the package
  // functions below only forward to them.
  class model;

    static function logic [1:0] vn_of(flit_t flit);
      return flit[VN_HI:VN_LO];
    endfunction

    static function int xhops_of(flit_t flit);
      return int'(flit[XHOPS_HI:XHOPS_LO]);
    endfunction

    static function int yhops_of(flit_t flit);
      return int'(flit[YHOPS_HI:YHOPS_LO]);
    endfunction

    static function int x_port(flit_t flit);
      return flit[XDIR] ? 0 : 1;
    endfunction

    static function int y_port(flit_t flit);
      return flit[YDIR] ? 2 : 3;
    endfunction

    static function string out_name(int out);
      if (out < 4)
        return port_name(out);
      return (out == OUT_HOST_REQ) ? "host_req" : "host_rsp";
    endfunction

    static function string src_name(int src);
      return (src < 4) ? port_name(src) : "host";
    endfunction

    // where a flit may leave and with which VN
    static function route_t route(int src, flit_t flit);
      route_t result;
      logic [1:0] vn;
      logic escape;
      bit has_x;
      bit has_y;
      int own;
      int order_port;

      result = '0;
      vn = vn_of(flit);
      escape = vn[0];
      has_x = xhops_of(flit) != 0;
      has_y = yhops_of(flit) != 0;
      order_port = has_x ? x_port(flit) : y_port(flit);

      // straight on, or diverted for lack of credit with its output kept
      if (src < 4) begin
        own = (src < 2) ? xhops_of(flit) : yhops_of(flit);
        if (own != 0) begin
          result.outputs[src] = 1'b1;
          result.vns[src][vn] = 1'b1;
          if (!escape) begin
            result.outputs[order_port] = 1'b1;
            result.vns[order_port][vn | 2'd1] = 1'b1;
          end
          return result;
        end
      end

      // ejection keeps the class, and a timed-out adaptive head leaves on the escape VN
      if (!has_x && !has_y) begin
        result.outputs[OUT_HOST_REQ + vn[1]] = 1'b1;
        result.vns[OUT_HOST_REQ + vn[1]][vn] = 1'b1;
        if (!escape)
          result.vns[OUT_HOST_REQ + vn[1]][vn | 2'd1] = 1'b1;
        return result;
      end

      // escape takes dimension order
      if (escape) begin
        result.outputs[order_port] = 1'b1;
        result.vns[order_port][vn] = 1'b1;
        return result;
      end

      // adaptive takes any productive output, a timed-out head moves to escape in dimension order
      result.outputs[order_port] = 1'b1;
      result.vns[order_port][vn] = 1'b1;
      result.vns[order_port][vn | 2'd1] = 1'b1;
      if (has_x && has_y) begin
        result.outputs[y_port(flit)] = 1'b1;
        result.vns[y_port(flit)][vn] = 1'b1;
      end
      return result;
    endfunction

    // routing header after leaving by an output
    static function logic [11:0] header_after(flit_t flit, int out);
      logic [11:0] header;
      header = flit[XDIR:YHOPS_LO];
      if (out < 2)
        header[10:6] = header[10:6] - 5'd1;
      else if (out < 4)
        header[4:0] = header[4:0] - 5'd1;
      return header;
    endfunction

    // flit contents
    static function logic [255:0] payload(int unsigned id);
      logic [255:0] data;
      logic [31:0] word;
      data[31:0] = id;
      word = id ^ 32'h5bd1_e995;
      for (int i = 1; i < 8; i++) begin
        word ^= word << 13;
        word ^= word >> 17;
        word ^= word << 5;
        word += 32'h6d2b_79f5 * i;
        data[32*i +: 32] = word;
      end
      return data;
    endfunction

    static function flit_t build(int unsigned id, logic [1:0] vn, logic xdir, int xhops, logic ydir, int yhops,
                                    logic [1:0] kind = TYPE_DATA);
      flit_t flit;
      flit[255:0] = payload(id);
      flit[TYPE_HI:TYPE_LO] = kind;
      flit[VN_HI:VN_LO] = vn;
      flit[XDIR] = xdir;
      flit[XHOPS_HI:XHOPS_LO] = 5'(xhops);
      flit[YDIR] = ydir;
      flit[YHOPS_HI:YHOPS_LO] = 5'(yhops);
      return flit;
    endfunction

    // a flit arriving on src that goes straight on
    static function flit_t straight_flit(int src, logic [1:0] vn);
      int unsigned id;
      logic [1:0] kind;
      id = new_id();
      kind = (random_below(64) == 0) ? 2'd2 + 2'(random_below(2)) : TYPE_DATA;
      if (src < 2)
        return build(id, vn, src == 0, 1 + random_below(6), random32() % 2, random_below(4), kind);
      return build(id, vn, random32() % 2, vn[0] ? 0 : random_below(3), src == 2, 1 + random_below(6), kind);
    endfunction

    // a flit arriving on src that turns into the dimension of dest
    static function flit_t turn_flit(int src, int dest, logic [1:0] vn);
      int unsigned id;
      id = new_id();
      if (dest < 2)
        return build(id, vn, dest == 0, 1 + random_below(5), random32() % 2, 0);
      return build(id, vn, random32() % 2, 0, dest == 2, 1 + random_below(5));
    endfunction

    // a flit with no hops left
    static function flit_t eject_flit(logic [1:0] vn);
      return build(new_id(), vn, random32() % 2, 0, random32() % 2, 0);
    endfunction

    // a host flit for one link output, or with hops in both dimensions
    static function flit_t host_flit(int dest, logic [1:0] vn, bit two_dims);
      int unsigned id;
      id = new_id();
      if (two_dims)
        return build(id, vn, random32() % 2, 1 + random_below(4), random32() % 2, 1 + random_below(4));
      if (dest < 2)
        return build(id, vn, dest == 0, 1 + random_below(5), random32() % 2, 0);
      return build(id, vn, random32() % 2, 0, dest == 2, 1 + random_below(5));
    endfunction

  endclass

  function automatic logic [1:0] vn_of(flit_t flit);
    return model::vn_of(flit);
  endfunction

  function automatic int xhops_of(flit_t flit);
    return model::xhops_of(flit);
  endfunction

  function automatic int yhops_of(flit_t flit);
    return model::yhops_of(flit);
  endfunction

  function automatic int x_port(flit_t flit);
    return model::x_port(flit);
  endfunction

  function automatic int y_port(flit_t flit);
    return model::y_port(flit);
  endfunction

  function automatic string out_name(int out);
    return model::out_name(out);
  endfunction

  function automatic string src_name(int src);
    return model::src_name(src);
  endfunction

  function automatic route_t route(int src, flit_t flit);
    return model::route(src, flit);
  endfunction

  function automatic logic [11:0] header_after(flit_t flit, int out);
    return model::header_after(flit, out);
  endfunction

  function automatic logic [255:0] payload(int unsigned id);
    return model::payload(id);
  endfunction

  function automatic flit_t build(int unsigned id, logic [1:0] vn, logic xdir, int xhops, logic ydir, int yhops,
                                  logic [1:0] kind = TYPE_DATA);
    return model::build(id, vn, xdir, xhops, ydir, yhops, kind);
  endfunction

  function automatic flit_t straight_flit(int src, logic [1:0] vn);
    return model::straight_flit(src, vn);
  endfunction

  function automatic flit_t turn_flit(int src, int dest, logic [1:0] vn);
    return model::turn_flit(src, dest, vn);
  endfunction

  function automatic flit_t eject_flit(logic [1:0] vn);
    return model::eject_flit(vn);
  endfunction

  function automatic flit_t host_flit(int dest, logic [1:0] vn, bit two_dims);
    return model::host_flit(dest, vn, two_dims);
  endfunction

endpackage
