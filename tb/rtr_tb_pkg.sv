`timescale 1ns/1ps

package rtr_tb_pkg;

  import rtr_pkg::*;

  // traffic mixes of the link generators
  typedef enum int {
    MIX_WORKLOAD,
    MIX_TURN,
    MIX_STRAIGHT,
    MIX_EJECT,
    MIX_ANY
  } mix_t;

  localparam string PORT_NAME[4] = '{"xpos", "xneg", "ypos", "yneg"};

  // error reporting
  int errors = 0;
  int error_limit = 50;
  int check_errors[string];
  string check_names[$];

  // random stream, and flit identities carried in data[31:0]
  bit [31:0] rng_state = 32'h2545_f491;
  int unsigned next_id = 32'h0000_1000;

  // reset state, set by the test and read by the port monitors once reset has acted
  bit judge = 0;
  bit core_in_reset = 0;
  bit cfg_in_reset = 0;
  bit rx_in_reset[4] = '{default: 0};
  bit tx_in_reset[4] = '{default: 0};

  // link generators (upstream routers)
  bit       gen_on[4] = '{default: 0};
  mix_t     gen_mix[4] = '{default: MIX_WORKLOAD};
  bit [3:0] gen_vns[4] = '{default: 4'hf};
  int       gen_gap[4] = '{default: 0};
  int       gen_left[4] = '{default: -1};
  int       gen_turn_to[4] = '{default: -1};
  flit_t    link_directed[4][$];
  bit       poke_rx[4] = '{default: 0};
  bit       sender_on[4] = '{default: 1'b1};
  bit       send_while_up[4] = '{default: 0};
  int       up_credits[4][4] = '{default: '{default: 0}};
  int       credit_returns[4][4] = '{default: '{default: 0}};
  bit       rx_link_up[4] = '{default: 0};

  // downstream routers
  bit [3:0] credit_hold[4] = '{default: 0};
  bit       consume_hold[4] = '{default: 0};
  int       tx_stall[4] = '{default: 0};
  int       consume_min[4] = '{default: 2};
  int       consume_spread[4] = '{default: 6};
  int       down_held[4][4] = '{default: '{default: 0}};
  int       down_to_issue[4][4] = '{default: '{default: 0}};
  bit       down_up[4] = '{default: 0};
  bit       down_reset[4] = '{default: 0};
  bit       down_levels[4][$];

  // host
  bit       host_gen_on = 0;
  real      host_gen_interval_ns = 2.25;
  bit [3:0] host_gen_vns = 4'hf;
  bit [3:0] host_gen_ports = 4'hf;
  bit       host_gen_two_dims = 0;
  flit_t    host_directed[2][$];
  bit       host_out_ready_on[2] = '{default: 1'b1};
  bit       host_wrong_class = 0;
  int       host_vn_count[4] = '{default: 0};
  int       host_in_accepted[2] = '{default: 0};
  int       host_out_taken[2] = '{default: 0};

  // register accesses
  typedef struct {
    bit          write;
    bit          read;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  strobes;
    logic [11:0] read_address;
  } access_t;

  typedef struct {
    logic [31:0] data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
  } result_t;

  // statistics
  bit  window_on = 0;
  int  window_flits[4] = '{default: 0};
  int  ready_low_cycles[4] = '{default: 0};
  int  ready_low_window[4] = '{default: 0};
  int  credit_stall_window[4] = '{default: 0};
  int  tx_idle_window[4] = '{default: 0};
  int  ring_entries[4][4] = '{default: '{default: 0}};

  // class methods are compiled out of line, which keeps the bench quick to build. the package
  // functions below only forward to them.
  class bench_util;

    static function void declare_check(string name);
      if (!check_errors.exists(name)) begin
        check_errors[name] = 0;
        check_names.push_back(name);
      end
    endfunction

    static function void error(string name, string text);
      declare_check(name);
      check_errors[name] += 1;
      errors += 1;
      $display("%0.3f ns ERROR [%s] %s", $realtime, name, text);
      if (errors >= error_limit) begin
        $display("too many errors, stopping");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    static function void note(string text);
      $display("%0.3f ns %s", $realtime, text);
    endfunction

    // xorshift generator, so that every simulator draws the same stream
    static function void seed_random(int unsigned seed);
      rng_state = seed * 32'h9e37_79b9 + 32'h7f4a_7c15;
      if (rng_state == 0)
        rng_state = 32'h1;
      repeat (4) void'(random32());
    endfunction

    static function bit [31:0] random32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 17;
      rng_state ^= rng_state << 5;
      return rng_state;
    endfunction

    static function int random_below(int n);
      if (n <= 1)
        return 0;
      return int'(random32() % n);
    endfunction

    static function int unsigned new_id();
      next_id += 1;
      return next_id;
    endfunction

    static function string port_name(int port);
      return PORT_NAME[port];
    endfunction

  endclass

  function automatic void declare_check(string name);
    bench_util::declare_check(name);
  endfunction

  function automatic void error(string name, string text);
    bench_util::error(name, text);
  endfunction

  function automatic void note(string text);
    bench_util::note(text);
  endfunction

  function automatic void seed_random(int unsigned seed);
    bench_util::seed_random(seed);
  endfunction

  function automatic bit [31:0] random32();
    return bench_util::random32();
  endfunction

  function automatic int random_below(int n);
    return bench_util::random_below(n);
  endfunction

  function automatic int unsigned new_id();
    return bench_util::new_id();
  endfunction

  function automatic string port_name(int port);
    return bench_util::port_name(port);
  endfunction

endpackage
