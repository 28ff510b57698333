`timescale 1ns/1ps

package rtr_scoreboard;

  import rtr_pkg::*;
  import rtr_tb_pkg::*;
  import rtr_ref_model::*;

  typedef struct {
    flit_t  flit;
    int     src;
    int     seq;
    route_t route;
    bit     poison;
    bit     may_lose;
    bit     forbidden;
    bit     delivered;
    int     out;
    logic [1:0] vn_out;
    real    sent_ns;
    real    latency_ns;
  } record_t;

  localparam int RECENT = 48;

  record_t records[int unsigned];
  bit outstanding[int unsigned];
  bit poison_expected[int unsigned];
  int unsigned recent[NUM_SRCS][RECENT] = '{default: '{default: 0}};
  int recent_count[NUM_SRCS] = '{default: 0};
  int seq_next[NUM_SRCS][4] = '{default: '{default: 0}};
  int last_seq[NUM_SRCS][4][NUM_OUTS] = '{default: '{default: '{default: 0}}};

  int pending = 0;
  int sent_count[NUM_SRCS] = '{default: 0};
  int delivered_count[NUM_OUTS] = '{default: 0};
  int delivered_from[NUM_SRCS][NUM_OUTS] = '{default: '{default: 0}};
  int inside_to[NUM_OUTS] = '{default: 0};
  int poisoned_count = 0;
  int moves_seen = 0;
  int moves_from[NUM_SRCS][4] = '{default: '{default: 0}};
  int host_moves = 0;
  int lost_count = 0;
  int excused_count = 0;
  real max_latency_ns[NUM_OUTS] = '{default: 0.0};

  // class methods are compiled out of line, which keeps the bench quick to build. the package
  // functions below only forward to them.
  class board;

    static function void clear_order();
      foreach (last_seq[s, v, o])
        last_seq[s][v][o] = -1;
    endfunction

    // a flit handed to the design
    static function void sent(int src, flit_t flit);
      record_t record;
      int unsigned id;
      logic [1:0] vn;
      id = flit[31:0];
      vn = vn_of(flit);
      if (records.exists(id))
        error("bench", $sformatf("flit id %0h sent twice", id));
      record.flit = flit;
      record.src = src;
      record.seq = seq_next[src][vn];
      seq_next[src][vn] += 1;
      record.route = route(src, flit);
      record.poison = poison_expected.exists(id);
      record.may_lose = 1'b0;
      record.forbidden = 1'b0;
      record.delivered = 1'b0;
      record.out = -1;
      record.vn_out = 2'd0;
      record.sent_ns = $realtime;
      record.latency_ns = 0.0;
      records[id] = record;
      outstanding[id] = 1'b1;
      recent[src][recent_count[src] % RECENT] = id;
      recent_count[src] += 1;
      pending += 1;
      sent_count[src] += 1;
      if ($onehot(record.route.outputs))
        inside_to[$clog2(record.route.outputs)] += 1;
    endfunction

    // a flit offered while the port must refuse it
    static function void refused(int src, flit_t flit);
      record_t record;
      int unsigned id;
      id = flit[31:0];
      record.flit = flit;
      record.src = src;
      record.seq = -1;
      record.route = '0;
      record.poison = 1'b0;
      record.may_lose = 1'b0;
      record.forbidden = 1'b1;
      record.delivered = 1'b0;
      record.out = -1;
      record.vn_out = 2'd0;
      record.sent_ns = $realtime;
      record.latency_ns = 0.0;
      records[id] = record;
    endfunction

    static function void excuse(int unsigned id);
      if (outstanding.exists(id) && !records[id].may_lose) begin
        records[id].may_lose = 1'b1;
        pending -= 1;
        excused_count += 1;
      end
    endfunction

    // flits that a reset may lose
    static function void excuse_recent(int src, int count);
      int first;
      first = (recent_count[src] > count) ? recent_count[src] - count : 0;
      for (int i = first; i < recent_count[src]; i++)
        excuse(recent[src][i % RECENT]);
    endfunction

    static function void excuse_all();
      foreach (outstanding[id])
        excuse(id);
    endfunction

    static function void excuse_toward(int out);
      foreach (outstanding[id])
        if (records[id].route.outputs[out])
          excuse(id);
    endfunction

    // a flit leaving the design
    static function void deliver(int out, flit_t flit);
      int unsigned id;
      record_t record;
      logic [1:0] vn_in;
      logic [1:0] vn_out;
      logic [1:0] kind;
      logic [11:0] header;
      string where;

      id = flit[31:0];
      where = $sformatf("flit %0h at %s", id, out_name(out));
      if ($isunknown(flit)) begin
        error("data", $sformatf("%s has unknown bits", where));
        return;
      end
      if (!records.exists(id)) begin
        error("delivery", $sformatf("%s was never sent", where));
        return;
      end
      record = records[id];
      if (record.forbidden) begin
        error("reset", $sformatf("%s was offered while %s could not accept it, yet it was taken", where,
                                 src_name(record.src)));
        records[id].forbidden = 1'b0;
        return;
      end
      if (record.delivered) begin
        error("delivery", $sformatf("%s delivered twice (first at %s)", where, out_name(record.out)));
        return;
      end

      records[id].delivered = 1'b1;
      records[id].out = out;
      records[id].vn_out = flit[VN_HI:VN_LO];
      records[id].latency_ns = $realtime - record.sent_ns;
      outstanding.delete(id);
      if (!record.may_lose)
        pending -= 1;
      if ($onehot(record.route.outputs))
        inside_to[$clog2(record.route.outputs)] -= 1;
      delivered_count[out] += 1;
      delivered_from[record.src][out] += 1;
      if (records[id].latency_ns > max_latency_ns[out])
        max_latency_ns[out] = records[id].latency_ns;

      vn_in = vn_of(record.flit);
      vn_out = vn_of(flit);
      if (!record.route.outputs[out]) begin
        error("route", $sformatf("%s from %s: wrong output (header %03h, vn %0d)", where, src_name(record.src),
                                 record.flit[XDIR:YHOPS_LO], vn_in));
        return;
      end
      if (!record.route.vns[out][vn_out])
        error("route", $sformatf("%s from %s: vn %0d left as vn %0d", where, src_name(record.src), vn_in, vn_out));
      else if (vn_out != vn_in) begin
        moves_seen += 1;
        moves_from[record.src][vn_in] += 1;
        if (out >= OUT_HOST_REQ)
          host_moves += 1;
      end

      header = header_after(record.flit, out);
      if (flit[XDIR:YHOPS_LO] !== header)
        error("hops", $sformatf("%s from %s: header %03h, expected %03h (sent %03h)", where, src_name(record.src),
                                flit[XDIR:YHOPS_LO], header, record.flit[XDIR:YHOPS_LO]));

      kind = flit[TYPE_HI:TYPE_LO];
      if (record.poison) begin
        poisoned_count += 1;
        if (kind !== TYPE_POISONED)
          error("ecc", $sformatf("%s: type %0d, expected poisoned", where, kind));
      end else begin
        if (kind !== record.flit[TYPE_HI:TYPE_LO])
          error("data", $sformatf("%s: type %0d, expected %0d", where, kind, record.flit[TYPE_HI:TYPE_LO]));
        if (flit[255:0] !== record.flit[255:0])
          error("data", $sformatf("%s: data differs in bits %h", where, flit[255:0] ^ record.flit[255:0]));
      end

      if (record.seq <= last_seq[record.src][vn_in][out])
        error("order", $sformatf("%s: number %0d of %s vn %0d after number %0d", where, record.seq,
                                 src_name(record.src), vn_in, last_seq[record.src][vn_in][out]));
      else
        last_seq[record.src][vn_in][out] = record.seq;
    endfunction

    // flits still inside at the end are lost, unless a reset excuses them
    static function void settle();
      foreach (outstanding[id]) begin
        if (records[id].may_lose) begin
          lost_count += 1;
        end else begin
          error("delivery", $sformatf("flit %0h from %s (vn %0d, header %03h) sent at %0.3f ns never left", id,
                                      src_name(records[id].src), vn_of(records[id].flit),
                                      records[id].flit[XDIR:YHOPS_LO], records[id].sent_ns));
        end
      end
      outstanding.delete();
    endfunction

    static function int total_sent();
      int total;
      total = 0;
      foreach (sent_count[s])
        total += sent_count[s];
      return total;
    endfunction

    static function int total_delivered();
      int total;
      total = 0;
      foreach (delivered_count[o])
        total += delivered_count[o];
      return total;
    endfunction

  endclass

  function automatic void clear_order();
    board::clear_order();
  endfunction

  function automatic void sent(int src, flit_t flit);
    board::sent(src, flit);
  endfunction

  function automatic void refused(int src, flit_t flit);
    board::refused(src, flit);
  endfunction

  function automatic void excuse(int unsigned id);
    board::excuse(id);
  endfunction

  function automatic void excuse_recent(int src, int count);
    board::excuse_recent(src, count);
  endfunction

  function automatic void excuse_all();
    board::excuse_all();
  endfunction

  function automatic void excuse_toward(int out);
    board::excuse_toward(out);
  endfunction

  function automatic void deliver(int out, flit_t flit);
    board::deliver(out, flit);
  endfunction

  function automatic void settle();
    board::settle();
  endfunction

  function automatic int total_sent();
    return board::total_sent();
  endfunction

  function automatic int total_delivered();
    return board::total_delivered();
  endfunction

endpackage
