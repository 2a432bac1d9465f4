// Self-checking top-level testbench for the Inchworm-ADM chip.
`timescale 1ns/1ps

`ifndef INCHWORM_CHANNELS
`define INCHWORM_CHANNELS 6
`endif

package inchworm_tb_pkg;
  // CONSTANTS
  localparam int  CHANNELS    = `INCHWORM_CHANNELS;   // add and drop channels a port, as built
  localparam int  FRAME_BYTES = 9720;
  localparam real LINE_HALF   = 6.43005;
  localparam real FAB_HALF    = 5.0;
  localparam real FRAME_NS    = 9720 * 12.86;
  localparam real CELL_NS     = FRAME_NS * 48.0 / 783.0;   // one add cell of one timeslot
  localparam real INGRESS_NS  = 3000.0;   // fabric pins to add channel, upper bound
  localparam real LOOKUP_NS   = 400.0;    // receive C1 pin to map look-up, upper bound
  localparam int  N_ERR_STOP  = 25;
  localparam int  REFILL_ZEROS = 21;     // zero bytes at a transmit slip, upper bound
  localparam int  RX_RESET_EDGES = 3;    // receive clock edges after rst_n whose bytes are ignored
  localparam int  OP_WRITE = 1, OP_READ = 2, OP_SWAP = 3, OP_VALIDATE = 4, OP_RESET = 5;
  localparam int  ST_OK = 0, ST_BUSY = 1, ST_REFUSED = 2, ST_BAD_ADDRESS = 3, ST_BAD_OPCODE = 4;

  // MODEL CLASSES
  class AddCell;
    bit  fill;
    int  cid, seq, j1;
    real t_sent;
    bit  optional;     // may have been discarded by the chip (overflow or steering window)
    bit  room_may;     // optional only for lack of room
    int  head_ptr;     // play pointer when byte 0 reached the fabric pins
    int  nfill;        // fill cells stored ahead of it
    bit  skipped;      // passed over by the play pointer, so discarded
  endclass

  class AddChan;
    AddCell cells[$];
    bit  have_first;
    int  exp_seq;
  endclass

  class TxHyp;
    int  mode [6];          // 0 filling, 1 playing, 2 resynchronising
    int  ptr [6];
    int  idx [6];
    bit  played [6];
    real played_since [6];
    real unplayed_since [6];
    int  sync_n [6];
    logic [7:0] sync_d [6][6];
    int  sync_tries [6];
    int  last_just_ts [12];
    int  last_just_ch [6];
    int  just [12];
    int  pass_state;        // -1 undecided, 0 AIS, 1 data
    bit  pause_ais;         // a paused stream has turned the pass timeslots to AIS
    int  errors;
    string msgs [$];
    int  done_cells [$];
    int  played_bytes [6];
    int  filler_after_play [6];
    bit  counting [6];
    logic [7:0] pre [6][8];      // first bytes after a start, to settle an ambiguous start
    bit  fresh [6];
    bit  settle [6];             // start not yet settled, its PREFILL checks wait for byte 8
    int  start_n [6];            // cells sent when the start was seen
    bit  led [6];                // unplayed and in step with a played channel
    real led_since [6];
    real led_until [6];          // in step up to this, trimming to PREFILL after it
    int  take_from [6];          // leader whose place the first byte must continue, -1 none
    int  take_n [6];             // places the leader may have been at, more than one after an unsettled start
    int  take_k [6][4];
    int  take_i [6][4];
    bit  take_unfed [6];         // the leader's cell may not have reached the follower
    string notes [$];
    int  taken;                  // take-overs checked, counted once the bank is settled
    function TxHyp copy();
      TxHyp h = new;
      h.mode = mode; h.ptr = ptr; h.idx = idx; h.played = played;
      h.played_since = played_since; h.unplayed_since = unplayed_since; h.sync_n = sync_n; h.sync_d = sync_d;
      h.sync_tries = sync_tries;
      h.last_just_ts = last_just_ts; h.last_just_ch = last_just_ch; h.just = just;
      h.pass_state = pass_state; h.pause_ais = pause_ais; h.errors = 0; h.played_bytes = played_bytes;
      h.filler_after_play = filler_after_play; h.counting = counting; h.pre = pre; h.fresh = fresh;
      h.settle = settle; h.start_n = start_n;
      h.led = led; h.led_since = led_since; h.led_until = led_until; h.take_from = take_from; h.take_n = take_n;
      h.take_k = take_k; h.take_i = take_i; h.take_unfed = take_unfed;
      return h;
    endfunction
  endclass

  // One enable period of a drop channel, from the enable to the next one.
  class DropPeriod;
    longint srch = -1;     // first stream index a first cell may start at, -1 none yet
    real srch_t;           // enable time, bytes received after it open the search
    bit  want_srch = 1;
    bit  synced = 0;
    longint off = 0;       // stream index of sequence number 0
    int  last_seq = -1;
    bit  seq_noted = 0;
    bit  stale_noted = 0;
    real off_t = 1.0e18;   // disable reply, no byte received later may be packed
    int  checked = 0;
  endclass

  class DropCellRx;
    int  seq, j1;
    logic [7:0] pl [48];
    real t;
    DropPeriod per;        // enable period open when the cell left the chip
  endclass

  class DropChan;
    logic [7:0] d [$];
    bit  j [$];
    real t [$];
    longint base;          // stream index of d[0]
    DropPeriod per [$];    // oldest first, the last one is the register's
    real gap_t = 1.0e18;   // the first cell leaving after this may skip sequence numbers
    real ovf_until = -1.0; // cells leaving up to this may follow discarded ones
    int  lost = 0;         // sequence numbers skipped in the overflow window
    DropCellRx pend [$];
    function DropPeriod open();
      return per.size() > 0 ? per[per.size() - 1] : null;
    endfunction
    function void close(real t);
      if (per.size() > 0 && per[per.size() - 1].off_t > t) per[per.size() - 1].off_t = t;
    endfunction
  endclass

  typedef class Swap;

  class Req;
    int  tag, op, addr, data;
    bit  reply_expected;
    bit  may_discard;
    bit  may_lose;
    real t_start, t_end, t_reply;
    bit  sent, answered, discarded;
    int  got_status, got_data;
    int  want_status;      // -1 any of the allowed ones
    Swap swap;
  endclass

  class InCell;
    logic [7:0] b [56];
    int  kind;             // 0 add, 1 request, 2 raw
    int  len;              // bytes sent, 56 unless short
    Req  req;
    int  cid, seq, j1;
    bit  count_add;        // steer into the add channel model
    int  head_ptr [2][6];  // play pointers when byte 0 went out, -1 unknown
  endclass

  class Conn;
    int  cid, seq, seq0, j0, burst, sent, corrupt;
    real rate, t0;
    bit  on;
  endclass

  class Swap;
    int  kind;             // 0 command, 1 West pin, 2 East pin
    bit  prov;             // command not answered yet
    real cmd_t0, cmd_t1, start_t;
    real arm_lo, arm_hi;
    bit  arm_known;
    real flip [2];
    bit  started;
    bit  cancelled;
    bit  done;
  endclass


  localparam logic [15:0] IRQ_LOST_W = 16'h0001, IRQ_LOST_E = 16'h0002, IRQ_SLIP_E = 16'h0004,
                          IRQ_SLIP_W = 16'h0008, IRQ_UNDERRUN = 16'h0010, IRQ_OVERFLOW = 16'h0020,
                          IRQ_DROP_OVF = 16'h0040, IRQ_SWAP_DONE = 16'h0080,
                          IRQ_SWAP_CANCEL = 16'h0100, IRQ_HEC = 16'h0200, IRQ_DISCARD = 16'h0400;

  class Bench;
    string test_name;
    int  errors = 0;
    bit  debug = 0;
    longint line_edges [2];
    real    line_last [2];
    logic [7:0] drv_d [2];
    logic   drv_spe [2], drv_c1j1 [2];
    logic [7:0] host_d;
    logic   host_soc;
    real t_steady = 1.0e18;   // start of steady state for the figures

    // REPORTING
    function string tstr();
      return $sformatf("%0.3f us", $realtime / 1000.0);
    endfunction

    function void fail(string msg);
      errors++;
      if (errors <= N_ERR_STOP)
        $display("[%s] ERROR %s", tstr(), msg);
      if (errors == N_ERR_STOP) begin
        $display("[%s] ERROR too many errors, stopping", tstr());
        $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
        $finish;
      end
    endfunction

    function void note(string msg);
      $display("[%s] %s", tstr(), msg);
    endfunction

    function void check(bit ok, string msg);
      if (!ok) fail(msg);
    endfunction

    // CELL FUNCTIONS
    function logic [7:0] crc8(input logic [7:0] hdr [56]);
      logic [7:0] c = 8'h00;
      for (int i = 0; i < 7; i++) begin
        c = c ^ hdr[i];
        for (int b = 0; b < 8; b++)
          c = c[7] ? ((c << 1) ^ 8'h07) : (c << 1);
      end
      return c;
    endfunction

    function logic [7:0] add_payload(int cid, int seq, int i);
      bit [31:0] x;
      x = (cid * 32'h9E3779B1) ^ (seq * 32'h85EBCA6B) ^ ((i + 1) * 32'hC2B2AE35);
      x = x ^ (x >> 15);
      x = x * 32'h2C1B3C6D;
      x = x ^ (x >> 12);
      return 8'(x % 255);
    endfunction

    // FRAMERS
    int  fr_pos [2], fr_fid [2];
    int  fr_ptr [2][12], fr_cnt [2][12], fr_just [2][12], fr_just_req [2][12], fr_jump [2][12];
    bit [31:0] fr_rng [2];
    bit  fr_c1_on [2];
    int  drv_pos [2], drv_fid [2];

    function logic [7:0] fr_rand(int p);
      bit [31:0] x = fr_rng[p];
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      fr_rng[p] = x;
      return x[15:8];
    endfunction

    function void fr_spe(int p, int ts, output logic [7:0] d, output logic j1);
      d = fr_rand(p);
      if (d == 8'hFF) d = 8'h5A;
      j1 = (fr_cnt[p][ts] == 0);
      fr_cnt[p][ts] = j1 ? 782 : fr_cnt[p][ts] - 1;
    endfunction

    function void fr_frame_start(int p);
      for (int ts = 0; ts < 12; ts++) begin
        if (fr_jump[p][ts] >= 0) begin
          fr_ptr[p][ts] = fr_jump[p][ts];
          fr_cnt[p][ts] = fr_ptr[p][ts] < 522 ? 261 + fr_ptr[p][ts] : fr_ptr[p][ts] - 522;
          fr_jump[p][ts] = -1;
        end
        fr_just[p][ts] = fr_just_req[p][ts];
        fr_just_req[p][ts] = 0;
        if (fr_just[p][ts] == 1) fr_ptr[p][ts] = (fr_ptr[p][ts] + 782) % 783;
        if (fr_just[p][ts] == 2) fr_ptr[p][ts] = (fr_ptr[p][ts] + 1) % 783;
      end
    endfunction

    function void fr_next(int p, output logic [7:0] d, output logic spe, output logic c1j1);
      int pos = fr_pos[p];
      int row = pos / 1080;
      int b = pos % 1080;
      int ts = b % 12;
      int col = b / 12;
      logic j1;
      if (pos == 0) fr_frame_start(p);
      spe = 0;
      c1j1 = 0;
      if (col < 3) begin
        if (row == 0 && b == 24) begin
          d = 8'((fr_fid[p] % 250) + 3);
          c1j1 = fr_c1_on[p];
        end else if (row == 3 && col == 0) d = 8'h60 | 8'(fr_ptr[p][ts] >> 8);
        else if (row == 3 && col == 1) d = 8'(fr_ptr[p][ts]);
        else if (row == 3 && col == 2) begin
          if (fr_just[p][ts] == 1) begin
            fr_spe(p, ts, d, j1);
            spe = 1;
            c1j1 = j1;
          end else d = 8'h00;
        end else begin
          d = fr_rand(p) | 8'h01;
          if (d == 8'hFF) d = 8'hFE;
        end
      end else if (row == 3 && col == 3 && fr_just[p][ts] == 2) d = 8'h00;
      else begin
        fr_spe(p, ts, d, j1);
        spe = 1;
        c1j1 = j1;
      end
      fr_pos[p] = pos + 1;
      if (fr_pos[p] == FRAME_BYTES) begin
        fr_pos[p] = 0;
        fr_fid[p]++;
      end
    endfunction

    // Start a framer so that its first C1 is sent at a chosen byte count.
    function void fr_init(int p, int bytes_to_c1, bit [31:0] seed);
      logic [7:0] d;
      logic s, c;
      int start = (24 - bytes_to_c1 + 100 * FRAME_BYTES) % FRAME_BYTES;
      fr_rng[p] = seed;
      fr_c1_on[p] = 1;
      fr_pos[p] = 0;
      fr_fid[p] = -1;
      for (int ts = 0; ts < 12; ts++) begin
        fr_ptr[p][ts] = (ts * 131 + 17 * p + 9) % 783;
        fr_jump[p][ts] = fr_ptr[p][ts];
        fr_just[p][ts] = 0;
        fr_just_req[p][ts] = 0;
      end
      for (int i = 0; i < start; i++) fr_next(p, d, s, c);
    endfunction

    // RECEIVE HISTORY
    logic [7:0] rx_d [2][FRAME_BYTES];
    logic [1:0] rx_f [2][FRAME_BYTES];
    longint     rx_stamp [2][FRAME_BYTES];
    logic [7:0] rx_rd [2][2][FRAME_BYTES];
    logic [1:0] rx_rf [2][2][FRAME_BYTES];
    int         rx_rfid [2][2][FRAME_BYTES];
    real        rx_rt [2][2][FRAME_BYTES];
    real        c1_t [2][$];
    int         c1_fid [2][$];
    int         c1_count [2];
    real        rx_last_t [2];
    real        ir_lo [2][$], ir_hi [2][$];   // possible interruptions of a receive stream
    real        ic_lo [2][$], ic_hi [2][$];   // certain interruptions
    real        rs_lo [2][$], rs_hi [2][$];   // receive port in reset: no C1 sampled up to rs_hi is taken

    function void rx_record(int p);
      int pos = drv_pos[p];
      int fid = drv_fid[p];
      int q = 1 - p;
      int slot = fid & 1;
      longint st = line_edges[q];
      if (line_last[q] == $realtime) st--;
      if (fid < 0) return;
      rx_d[p][pos] = drv_d[p];
      rx_f[p][pos] = {drv_c1j1[p], drv_spe[p]};
      rx_stamp[p][pos] = st;
      rx_rd[p][slot][pos] = drv_d[p];
      rx_rf[p][slot][pos] = {drv_c1j1[p], drv_spe[p]};
      rx_rfid[p][slot][pos] = fid;
      rx_rt[p][slot][pos] = $realtime;
      rx_last_t[p] = $realtime;
      if (drv_c1j1[p] && !drv_spe[p]) begin
        c1_t[p].push_back($realtime);
        c1_fid[p].push_back(fid);
        if (c1_t[p].size() > 12) begin
          void'(c1_t[p].pop_front());
          void'(c1_fid[p].pop_front());
        end
        c1_count[p]++;
      end
      if (pos == 5000) drop_timeout(p, fid - 1);
      if (pos == 24 + 24) follow_check(p);
    endfunction

    function void line_edge(int p);
      line_edges[p]++;
      line_last[p] = $realtime;
      rx_record(p);
    endfunction

    // The transmit frame must take up every receive C1 that ends a whole, uninterrupted frame.
    function void follow_check(int p);
      int q = 1 - p;
      real tc;
      bit seen = 0;
      if (c1_t[p].size() == 0 || !tm_on[q] || tm_in_dist[q] || tm_dist_t[q] < 1.0e17 || tm_slip[q] != 0) return;
      tc = c1_t[p][c1_t[p].size() - 1];
      if (rx_validity(p, tc) != 1) return;
      foreach (tm_c1_hist[q][i]) if (tm_c1_hist[q][i] >= tc && tm_c1_hist[q][i] <= tc + 16.0 * 12.86) seen = 1;
      if (!seen)
        fail($sformatf("%s transmit frame does not follow the %s receive C1 at %0.3f us", q ? "East" : "West",
                       p ? "East" : "West", tc / 1000.0));
    endfunction

    function void rx_drive(int p);
      logic [7:0] d;
      logic s, c;
      drv_pos[p] = fr_pos[p];
      drv_fid[p] = fr_fid[p];
      fr_next(p, d, s, c);
      drv_d[p] = d;
      drv_spe[p] = s;
      drv_c1j1[p] = c;
    endfunction

    // Whether the transmit frame carried on receive C1 at tc may pass data:
    // 0 must be AIS, 1 must pass, 2 either.
    function int rx_validity(int p, real tc);
      int i = -1;
      real tp;
      for (int k = c1_t[p].size() - 1; k >= 0; k--)
        if (c1_t[p][k] == tc) begin
          i = k;
          break;
        end
      if (i <= 0) return 0;
      if (c1_fid[p][i - 1] != c1_fid[p][i] - 1) return 0;
      tp = c1_t[p][i - 1];
      for (int k = 0; k < ic_lo[p].size(); k++)
        if (ic_lo[p][k] <= tc && ic_hi[p][k] >= tp - 50.0) return 0;
      for (int k = 0; k < rs_lo[p].size(); k++)
        if (rs_lo[p][k] <= tc && rs_hi[p][k] >= tp) return 0;
      for (int k = 0; k < ir_lo[p].size(); k++)
        if (ir_lo[p][k] <= tc && ir_hi[p][k] >= tp - 50.0) return 2;
      return 1;
    endfunction

    // Bytes of port p sampled from lo to the edge at hi are ignored, exactly.
    function void rx_reset(int p, real lo, real hi);
      tm_alone[1 - p] = 1;
      rs_lo[p].push_back(lo);
      rs_hi[p].push_back(hi);
    endfunction

    function void interrupt(int p, real lo, real hi, bit certain);
      tm_alone[1 - p] = 1;
      if (certain) begin
        ic_lo[p].push_back(lo);
        ic_hi[p].push_back(hi);
      end else begin
        ir_lo[p].push_back(lo);
        ir_hi[p].push_back(hi);
      end
    endfunction


    // CONFIGURATION MODEL
    logic [4:0]  m_rxmap [2][2][12];    // [bank][port][timeslot]
    logic [4:0]  m_txmap [2][2][12];
    logic [7:0]  m_sq    [2][2][12];
    logic [15:0] m_iso   [2][2];
    logic [15:0] m_conn  [2][2][256];
    logic [4:0]  f_rxmap [2][2][12];    // [profile][port][timeslot], profile 0 West-fail
    logic [4:0]  f_txmap [2][2][12];
    logic [7:0]  f_sq    [2][2][12];
    logic [15:0] f_iso   [2][2];
    int          bank_dir [2];          // bank in service, direction 0 West to East
    int          bank_conn;
    bit          m_valid;
    real         valid_unsure_until;
    logic [15:0] m_drop [2][6];
    bit          drop_track [2][6];
    bit          drop_ovf_may [2];
    logic [15:0] m_owner [2][6];
    int          m_prefill [2], m_fill_high [2], m_fill_low [2];
    logic [15:0] m_irq_mask;
    int          m_cnt [4];             // request discards, header errors, unknown cells, short cells
    logic [15:0] irq_may, irq_must;
    logic [15:0] chs_may [2][6], chs_must [2][6];
    real         last_flip_t = -1.0e9;
    real         swap_free_t = 0.0;     // every swap known complete before this
    Swap         swq [$];
    AddChan      ach [2][6];
    DropChan     dch [2][6];


    function void model_reset(bit keep_drop_streams);
      for (int b = 0; b < 2; b++)
        for (int p = 0; p < 2; p++) begin
          for (int ts = 0; ts < 12; ts++) begin
            m_rxmap[b][p][ts] = 0;
            m_txmap[b][p][ts] = 0;
            m_sq[b][p][ts] = 0;
            f_rxmap[b][p][ts] = 0;
            f_txmap[b][p][ts] = 0;
            f_sq[b][p][ts] = 0;
          end
          m_iso[b][p] = 0;
          f_iso[b][p] = 0;
          for (int c = 0; c < 256; c++) m_conn[b][p][c] = 0;
        end
      bank_dir[0] = 0;
      bank_dir[1] = 0;
      bank_conn = 0;
      m_valid = 0;
      valid_unsure_until = 0.0;
      for (int p = 0; p < 2; p++) begin
        m_prefill[p] = 4;
        m_fill_high[p] = 7;
        m_fill_low[p] = 2;
        drop_ovf_may[p] = 0;
        for (int c = 0; c < 6; c++) begin
          m_drop[p][c] = 0;
          m_owner[p][c] = 0;
          chs_may[p][c] = 0;
          chs_must[p][c] = 0;
          ach[p][c] = new;
          if (!keep_drop_streams || dch[p][c] == null) dch[p][c] = new;
          else dch[p][c].close($realtime);
          drop_track[p][c] = 0;
        end
      end
      m_irq_mask = 0;
      for (int i = 0; i < 4; i++) m_cnt[i] = 0;
      irq_must = 0;
      swq.delete();
      swap_free_t = $realtime;
    endfunction

    function bit swap_busy_now();
      foreach (swq[i]) if (!swq[i].done && !swq[i].cancelled) return 1;
      return 0;
    endfunction

    // Whether the active and standby banks may differ from the model at time t.
    function bit bank_unsure(real t);
      return swap_busy_now() || (t - last_flip_t < 2.0 * FRAME_NS);
    endfunction

    // TABLE ACCESS
    // page 1 standby, 4 active; returns the bank for a table group
    function int tbl_bank(int page, int grp, int i);
      int d;
      if (grp <= 1) d = grp;                  // receive map of port grp
      else if (grp <= 3) d = 1 - (grp - 2);   // transmit map of port grp-2
      else if (grp <= 5) d = 1 - (grp - 4);   // squelch of port grp-4
      else d = 1 - i;                          // isolated-node mask of port i
      return page == 4 ? bank_dir[d] : 1 - bank_dir[d];
    endfunction

    function bit tbl_addr(int lo, output int grp, output int i);
      grp = lo >> 4;
      i = lo & 15;
      if (grp <= 5) return i < 12;
      if (grp == 6) return i < 2;
      return 0;
    endfunction

    function logic [15:0] tbl_get(int page, int grp, int i, int bank);
      if (page == 2 || page == 3) begin
        int f = page - 2;
        case (grp)
          0, 1: return 16'(f_rxmap[f][grp][i]);
          2, 3: return 16'(f_txmap[f][grp - 2][i]);
          4, 5: return 16'(f_sq[f][grp - 4][i]);
          default: return f_iso[f][i];
        endcase
      end
      case (grp)
        0, 1: return 16'(m_rxmap[bank][grp][i]);
        2, 3: return 16'(m_txmap[bank][grp - 2][i]);
        4, 5: return 16'(m_sq[bank][grp - 4][i]);
        default: return m_iso[bank][i];
      endcase
    endfunction

    function void tbl_set(int page, int grp, int i, logic [15:0] v);
      int bank = tbl_bank(page, grp, i);
      if (page == 2 || page == 3) begin
        int f = page - 2;
        case (grp)
          0, 1: f_rxmap[f][grp][i] = v[4:0];
          2, 3: f_txmap[f][grp - 2][i] = v[4:0];
          4, 5: f_sq[f][grp - 4][i] = v[7:0];
          default: f_iso[f][i] = v;
        endcase
        return;
      end
      case (grp)
        0, 1: m_rxmap[bank][grp][i] = v[4:0];
        2, 3: m_txmap[bank][grp - 2][i] = v[4:0];
        4, 5: m_sq[bank][grp - 4][i] = v[7:0];
        default: m_iso[bank][i] = v;
      endcase
    endfunction

    // Load a fail profile into the standby maps and squelch tables, and copy the
    // connection tables with the destination in use set.
    function void load_profile(int f);
      for (int p = 0; p < 2; p++) begin
        for (int ts = 0; ts < 12; ts++) begin
          m_rxmap[1 - bank_dir[p]][p][ts] = f_rxmap[f][p][ts];
          m_txmap[1 - bank_dir[1 - p]][p][ts] = f_txmap[f][p][ts];
          m_sq[1 - bank_dir[1 - p]][p][ts] = f_sq[f][p][ts];
        end
        m_iso[1 - bank_dir[1 - p]][p] = f_iso[f][p];
        for (int c = 0; c < 256; c++)
          m_conn[1 - bank_conn][p][c] = {2'(f + 1), m_conn[bank_conn][p][c][13:0]};
      end
    endfunction

    // SWAP RECORDS
    function Swap swap_current(int d);
      foreach (swq[i])
        if (!swq[i].cancelled && swq[i].flip[d] < 0.0) return swq[i];
      return null;
    endfunction

    function void swap_start(Swap s, real t);
      s.started = 1;
      s.start_t = t;
      if (s.kind == 0) cmd_arm(s);
      else begin
        load_profile(s.kind - 1);
        s.arm_lo = t + 1500.0;
        s.arm_hi = t + 4500.0;
        m_valid = 0;
        valid_unsure_until = s.arm_hi;
        // a command swap queued behind this one is cancelled when it arms
        foreach (swq[i])
          if (swq[i] != s && !swq[i].started && !swq[i].cancelled && swq[i].kind == 0) begin
            swq[i].cancelled = 1;
            irq_must |= IRQ_SWAP_CANCEL;
            irq_may |= IRQ_SWAP_CANCEL;
            note("queued SWAP command is expected to be cancelled by the pin swap");
          end
      end
      s.arm_known = 1;
    endfunction

    // A SWAP command arms once it is processed and no earlier swap is in progress.
    function void cmd_arm(Swap s);
      s.arm_lo = s.start_t > s.cmd_t0 ? s.start_t : s.cmd_t0;
      s.arm_hi = s.start_t + LOOKUP_NS + 1000.0 > s.cmd_t1 ? s.start_t + LOOKUP_NS + 1000.0 : s.cmd_t1;
    endfunction

    function Swap swap_new(int kind, real arm_lo, real arm_hi);
      Swap s = new;
      s.kind = kind;
      if (debug) note($sformatf("debug swap kind %0d arm window %0.3f..%0.3f us, busy %0b", kind, arm_lo / 1000.0, arm_hi / 1000.0, swap_busy_now()));
      s.flip[0] = -1.0;
      s.flip[1] = -1.0;
      s.arm_lo = 1.0e18;
      s.arm_hi = 1.0e18;
      if (!swap_busy_now()) begin
        swq.push_back(s);
        if (kind == 0) begin
          s.cmd_t0 = arm_lo;
          s.cmd_t1 = arm_hi;
          swap_start(s, arm_lo);
        end else swap_start(s, arm_lo);
      end else begin
        swq.push_back(s);
        s.cmd_t0 = arm_lo;
        s.cmd_t1 = arm_hi;
        if (kind != 0) begin
          // a pin edge waits, and cancels a command that is queued ahead of it
          foreach (swq[i])
            if (swq[i] != s && !swq[i].started && !swq[i].cancelled && swq[i].kind == 0) begin
              swq[i].cancelled = 1;
              irq_must |= IRQ_SWAP_CANCEL;
              irq_may |= IRQ_SWAP_CANCEL;
            end
        end
      end
      return s;
    endfunction

    // A direction put the standby tables into service for the frame whose C1 was seen at tc.
    function void flip_dir(int d, real tc);
      Swap s = swap_current(d);
      if (s == null) begin
        fail($sformatf("bench: flip of direction %0d without a swap", d));
        return;
      end
      s.flip[d] = tc;
      bank_dir[d] ^= 1;
      last_flip_t = $realtime;
      note($sformatf("%s direction flipped to bank %0d (frame C1 at %0.3f us)",
                     d == 0 ? "West-to-East" : "East-to-West", bank_dir[d], tc / 1000.0));
      if (s.flip[1 - d] < 0.0) bank_conn ^= 1;
      else begin
        s.done = 1;
        irq_must |= IRQ_SWAP_DONE;
        irq_may |= IRQ_SWAP_DONE;
        swap_free_t = $realtime + LOOKUP_NS;
        foreach (swq[i])
          if (!swq[i].cancelled && !swq[i].started) begin
            swap_start(swq[i], tc);
            break;
          end
      end
    endfunction

    // Possible outcomes of a table write or VALIDATE processed between t0 and t1:
    // 0 never busy, 1 certainly busy, 2 either.
    function int busy_state(real t0, real t1);
      bit maybe = (t0 < swap_free_t);
      bit surely = 0;
      foreach (swq[i]) begin
        Swap s = swq[i];
        real done_t;
        bit open_at_t1;
        if (s.cancelled) continue;
        if (s.done) done_t = (s.flip[0] > s.flip[1] ? s.flip[0] : s.flip[1]);
        else done_t = 1.0e18;
        if (s.started && s.arm_lo - (s.kind != 0 ? 4500.0 : 0.0) <= t1 && done_t + LOOKUP_NS >= t0) maybe = 1;
        if (!s.started) maybe = 1;
        // certainly busy: began before t0, and no flip could have completed it before t1
        open_at_t1 = 1;
        for (int d = 0; d < 2; d++)
          if (s.flip[d] >= 0.0 && s.flip[d] < t1) open_at_t1 = open_at_t1 && (s.flip[1 - d] < 0.0 || s.flip[1 - d] >= t1);
        if (s.started && (s.kind != 0 ? s.arm_lo - 1500.0 + 200.0 : s.arm_hi) <= t0 && open_at_t1 &&
            !s.done) begin
          bit c1_seen = 0;
          for (int d = 0; d < 2; d++)
            if (s.flip[d] < 0.0)
              foreach (c1_t[d][k]) if (c1_t[d][k] >= s.arm_lo && c1_t[d][k] <= t1) c1_seen = 1;
          if (!c1_seen) surely = 1;
        end
      end
      return surely ? 1 : (maybe ? 2 : 0);
    endfunction


    // REGISTER EXPECTATIONS
    real irq_must_t [16];     // a required status bit is only required after this time

    function void irq_expect(logic [15:0] bits, real after);
      irq_may |= bits;
      irq_must |= bits;
      for (int i = 0; i < 16; i++) if (bits[i] && irq_must_t[i] < after) irq_must_t[i] = after;
    endfunction

    function logic [15:0] irq_must_at(real t);
      logic [15:0] m = 0;
      for (int i = 0; i < 16; i++) if (irq_must[i] && irq_must_t[i] <= t) m[i] = 1;
      return m;
    endfunction

    function bit reg_readable(int a);
      int grp, i;
      int page = a >> 8;
      int lo = a & 255;
      if (a <= 16'h0007) return 1;
      if (page >= 1 && page <= 4) return tbl_addr(lo, grp, i);
      if (page >= 16'h10 && page <= 16'h13) return 1;
      if (page == 16'h20 || page == 16'h21) return lo < CHANNELS || lo == 8;
      if (page == 16'h30 || page == 16'h31) return lo < CHANNELS || (lo >= 8 && lo <= 10) || (lo >= 16 && lo < 16 + CHANNELS);
      return 0;
    endfunction

    function bit reg_writable(int a);
      int grp, i;
      int page = a >> 8;
      int lo = a & 255;
      if (a == 16'h0002 || a == 16'h0003) return 1;
      if (page >= 1 && page <= 3) return tbl_addr(lo, grp, i);
      if (page == 16'h10 || page == 16'h11) return 1;
      if (page == 16'h20 || page == 16'h21) return lo < CHANNELS;
      if (page == 16'h30 || page == 16'h31) return lo < CHANNELS || (lo >= 8 && lo <= 10) || (lo >= 16 && lo < 16 + CHANNELS);
      return 0;
    endfunction

    function bit is_table_write(int a);
      int page = a >> 8;
      return page == 1 || page == 16'h10 || page == 16'h11;
    endfunction

    // Check read data; returns an empty string when it is allowed.
    function string read_check(Req r, logic [15:0] v);
      int a = r.addr;
      int page = a >> 8;
      int lo = a & 255;
      int grp, i;
      logic [15:0] e1, e2;
      bit alt = bank_unsure(r.t_start);
      if (a == 0) return v == 16'h0ADA ? "" : $sformatf("ID reads %04h, expected 0ADA", v);
      if (a == 1) begin
        logic [15:0] m = 16'hFFE0;
        e1 = {11'b0, 1'(bank_dir[1]), 1'(bank_dir[0]), 2'b00, 1'(m_valid)};
        if (alt) m = m | 16'h0000;
        else m = m | 16'h001E;
        if (r.t_start >= valid_unsure_until && !alt) m[0] = 1;
        return (v & m) == (e1 & m) ? "" : $sformatf("STATUS reads %04h, expected %04h under mask %04h", v, e1, m);
      end
      if (a == 2) begin
        logic [15:0] must = irq_must_at(r.t_start);
        if ((v & ~irq_may) != 0)
          return $sformatf("IRQ_STATUS reads %04h, bits %04h should not be set", v, v & ~irq_may);
        if ((v & must) != must)
          return $sformatf("IRQ_STATUS reads %04h, bits %04h should be set", v, must & ~v);
        return "";
      end
      if (a == 3) return v == m_irq_mask ? "" : $sformatf("IRQ_MASK reads %04h, expected %04h", v, m_irq_mask);
      if (a >= 4 && a <= 7) begin
        int e = m_cnt[a - 4] > 16'hFFFF ? 16'hFFFF : m_cnt[a - 4];
        return v == 16'(e) ? "" : $sformatf("counter %04h reads %0d, expected %0d", a, v, e);
      end
      if (page >= 1 && page <= 4) begin
        void'(tbl_addr(lo, grp, i));
        e1 = tbl_get(page, grp, i, tbl_bank(page, grp, i));
        e2 = (page == 1 || page == 4) && alt ? tbl_get(page, grp, i, 1 - tbl_bank(page, grp, i)) : e1;
        return (v == e1 || v == e2) ? "" : $sformatf("table %04h reads %04h, expected %04h%s", a, v, e1,
                                                     e1 != e2 ? $sformatf(" or %04h", e2) : "");
      end
      if (page >= 16'h10 && page <= 16'h13) begin
        int p = page & 1;
        int bank = page >= 16'h12 ? bank_conn : 1 - bank_conn;
        e1 = m_conn[bank][p][lo];
        e2 = alt ? m_conn[1 - bank][p][lo] : e1;
        return (v == e1 || v == e2) ? "" : $sformatf("connection entry %04h reads %04h, expected %04h", a, v, e1);
      end
      if (page == 16'h20 || page == 16'h21) begin
        int p = page & 1;
        if (lo == 8) begin
          if (!drop_ovf_may[p] && v != 0) return $sformatf("drop overflow count %04h reads %0d, expected 0", a, v);
          return "";
        end
        return v == m_drop[p][lo] ? "" : $sformatf("drop channel %04h reads %04h, expected %04h", a, v, m_drop[p][lo]);
      end
      if (page == 16'h30 || page == 16'h31) begin
        int p = page & 1;
        if (lo <= 5) return v == m_owner[p][lo] ? "" : $sformatf("OWNER %04h reads %04h, expected %04h", a, v, m_owner[p][lo]);
        if (lo == 8) return v == 16'(m_prefill[p]) ? "" : $sformatf("PREFILL reads %0d, expected %0d", v, m_prefill[p]);
        if (lo == 9) return v == 16'(m_fill_high[p]) ? "" : $sformatf("FILL_HIGH reads %0d, expected %0d", v, m_fill_high[p]);
        if (lo == 10) return v == 16'(m_fill_low[p]) ? "" : $sformatf("FILL_LOW reads %0d, expected %0d", v, m_fill_low[p]);
        if (lo >= 16) begin
          int c = lo - 16;
          if ((v & 16'hF8F0) != 0) return $sformatf("channel status %04h reads %04h, unused bits set", a, v);
          if (v[3:0] > 13) return $sformatf("channel status %04h holds %0d cells, more than 13", a, v[3:0]);
          if ((v & 16'h0300 & ~chs_may[p][c]) != 0) return $sformatf("channel status %04h reads %04h, flags %04h unexpected", a, v, v & 16'h0300 & ~chs_may[p][c]);
          if ((v & chs_must[p][c]) != chs_must[p][c]) return $sformatf("channel status %04h reads %04h, flags %04h missing", a, v, chs_must[p][c] & ~v);
          return "";
        end
      end
      return "bench: read of an unknown address";
    endfunction

    function void write_apply(Req r);
      int a = r.addr;
      int page = a >> 8;
      int lo = a & 255;
      int grp, i;
      logic [15:0] v = 16'(r.data);
      if (a == 2) begin
        irq_must &= ~v;
        return;
      end
      if (a == 3) begin
        m_irq_mask = v;
        return;
      end
      if (page >= 1 && page <= 3) begin
        void'(tbl_addr(lo, grp, i));
        tbl_set(page, grp, i, v);
        return;
      end
      if (page == 16'h10 || page == 16'h11) begin
        m_conn[1 - bank_conn][page & 1][lo] = v & 16'hCFFF;
        return;
      end
      if (page == 16'h20 || page == 16'h21) begin
        int p = page & 1;
        bit was = m_drop[p][lo][15];
        DropChan k = dch[p][lo];
        m_drop[p][lo] = v & 16'h80FF;
        if (v[15] && !was) begin
          DropPeriod e = new;
          e.srch_t = r.t_start;
          k.per.push_back(e);
          drop_track[p][lo] = 1;
        end
        if (!v[15] && was) k.close(r.t_reply);
        return;
      end
      if (page == 16'h30 || page == 16'h31) begin
        int p = page & 1;
        if (lo <= 5) begin
          m_owner[p][lo] = v & 16'h80FF;
          add_chan_empty(p, lo);
        end else if (lo == 8) m_prefill[p] = v;
        else if (lo == 9) m_fill_high[p] = v;
        else if (lo == 10) m_fill_low[p] = v;
        else if (lo >= 16) chs_must[p][lo - 16] &= ~(v & 16'h0300);
      end
    endfunction


    // FABRIC HOST
    Req     req_q [$];
    real    reply_times [$];
    int     tag_next = 1;
    int     accepted_total = 0;
    int     n_replies = 0;
    InCell  in_q [$];
    InCell  in_cur;
    int     in_idx = 0;
    bit [7:0] rdy_hist = 0;
    int     host_lag = 8;         // ready is looked at over this many past edges
    bit     host_junk = 0;        // random bytes between cells
    bit     host_hold_add = 0;
    bit     host_add_first = 1;
    bit     host_last_queued = 0;   // the last cell started came from in_q
    bit     in_q_first = 0;
    bit     host_hold_cfg = 0;
    bit     host_greedy = 0;      // send idle-type filler cells whenever allowed
    int     ready_low_cycles = 0;
    bit     must_follow = 0;
    int     host_max_out = 4;
    Conn    conns [$];
    int     n_add_sent = 0, n_req_sent = 0, n_raw_sent = 0;
    int     host_starts_late = 0;
    int     host_starts_blind = 0;   // started with ready low at all of the last host_lag edges
    bit     host_late = 0;        // wait for the last permitted edge once ready has fallen

    function int head_tag();
      if (req_q.size() > 0) return req_q[0].tag;
      return -1;
    endfunction

    function int outstanding();
      int n = 0;
      foreach (req_q[i]) if (req_q[i].reply_expected && !req_q[i].may_lose && !req_q[i].may_discard) n++;
      return n;
    endfunction

    function InCell make_req_cell(Req r);
      InCell c = new;
      c.kind = 1;
      c.len = 56;
      c.req = r;
      c.b[0] = 8'h20;
      c.b[1] = 8'(r.tag);
      for (int i = 2; i < 7; i++) c.b[i] = 0;
      c.b[7] = crc8(c.b);
      c.b[8] = 8'(r.op);
      c.b[9] = 8'(r.addr >> 8);
      c.b[10] = 8'(r.addr);
      c.b[11] = 8'(r.data >> 8);
      c.b[12] = 8'(r.data);
      for (int i = 13; i < 56; i++) c.b[i] = 8'($urandom);
      return c;
    endfunction

    // Queue a configuration request; force ignores the outstanding bound.
    function Req cfg_req(int op, int addr, int data, bit force_send = 0);
      Req r = new;
      r.tag = tag_next;
      tag_next = (tag_next + 1) & 255;
      r.op = op;
      r.addr = addr & 16'hFFFF;
      r.data = data & 16'hFFFF;
      r.reply_expected = !(op == OP_RESET && (data & 9) != 0);
      r.want_status = -1;
      r.may_discard = force_send && outstanding() >= 4;
      req_q.push_back(r);
      in_q.push_back(make_req_cell(r));
      return r;
    endfunction

    function int conn_j1(Conn k, int seq);
      int n = (seq - k.seq0) & 16'hFFFF;
      int off = ((k.j0 - 48 * n) % 783 + 783) % 783;
      return off < 48 ? off : 255;
    endfunction

    function InCell make_raw(int typ, int sub);
      InCell c = new;
      c.kind = 2;
      c.len = 56;
      c.b[0] = 8'((typ << 4) | sub);
      c.b[1] = 8'($urandom);
      for (int i = 2; i < 7; i++) c.b[i] = 0;
      c.b[7] = crc8(c.b);
      for (int i = 8; i < 56; i++) c.b[i] = 8'($urandom);
      return c;
    endfunction

    function InCell make_idle();
      InCell c = new;
      c.kind = 2;
      c.len = 56;
      for (int i = 0; i < 56; i++) c.b[i] = 0;
      return c;
    endfunction

    function InCell make_add_cell(int cid, int seq, int j1);
      InCell c = new;
      c.kind = 0;
      c.len = 56;
      c.cid = cid;
      c.seq = seq & 16'hFFFF;
      c.j1 = j1;
      c.count_add = 1;
      c.b[0] = 8'h10;
      c.b[1] = 8'(cid);
      c.b[2] = 8'(seq >> 8);
      c.b[3] = 8'(seq);
      c.b[4] = 8'(j1);
      c.b[5] = 0;
      c.b[6] = 0;
      c.b[7] = crc8(c.b);
      for (int i = 0; i < 48; i++) c.b[8 + i] = add_payload(cid, seq & 16'hFFFF, i);
      return c;
    endfunction

    function Conn conn_add(int cid, int j0, int burst, real rate = 1.0);
      Conn k = new;
      k.cid = cid;
      k.seq = 16'($urandom);
      k.seq0 = k.seq;
      k.j0 = j0;
      k.burst = burst;
      k.rate = rate;
      // The steady rate starts about when the burst has been sent. Twelve channels fill
      // the link to 88 %, so a backlog would take some 200 us to clear and would hold
      // back every request meanwhile.
      k.t0 = $realtime + (burst > 1 ? burst - 1 : 0) * CELL_NS / rate;
      k.on = 1;
      conns.push_back(k);
      return k;
    endfunction

    // The most overdue connection gets the next cell slot, ahead of requests.
    function InCell host_pace();
      int best = -1, best_late = 0;
      if (host_hold_add) return null;
      foreach (conns[i]) begin
        Conn k = conns[i];
        int late;
        if (!k.on) continue;
        late = $realtime < k.t0 ? 0 : int'($floor(($realtime - k.t0) * k.rate / CELL_NS));
        late = k.burst + late - k.sent;
        if (late > best_late) begin
          best = i;
          best_late = late;
        end
      end
      if (best < 0) return null;
      begin
        Conn k = conns[best];
        InCell c = make_add_cell(k.cid, k.seq, conn_j1(k, k.seq));
        if (k.corrupt > 0) begin
          c.b[7] = c.b[7] ^ 8'h10;
          c.count_add = 0;
          k.corrupt--;
          m_cnt[1]++;
          irq_expect(IRQ_HEC, $realtime + 3000.0);
          note($sformatf("add cell of connection %02h seq %0d sent with a wrong HEC", k.cid, k.seq));
        end
        k.seq = (k.seq + 1) & 16'hFFFF;
        k.sent++;
        return c;
      end
    endfunction

    function void cell_sent(InCell c);
      real t = $realtime + FAB_HALF;
      if (c.kind == 0) begin
        n_add_sent++;
        if (c.count_add) steer_add(c.cid, c.seq, c.j1, t, c.head_ptr);
      end else if (c.kind == 1) begin
        n_req_sent++;
        c.req.sent = 1;
        c.req.t_end = t;
        if (c.req.op == OP_SWAP) begin
          c.req.swap = swap_new(0, t, 1.0e18);
          c.req.swap.prov = 1;
        end
      end else n_raw_sent++;
    endfunction

    function void host_step(logic fab_in_ready);
      bit can_start = 0;
      for (int i = 0; i < host_lag; i++) if (rdy_hist[i]) can_start = 1;
      if (host_late && !rdy_hist[0] && !(rdy_hist[host_lag - 1] && (rdy_hist & ((8'd1 << (host_lag - 1)) - 8'd1)) == 0))
        can_start = 0;
      if (in_cur != null) begin
        host_d = in_cur.b[in_idx];
        host_soc = 0;
        in_idx++;
        if (in_idx == in_cur.len) begin
          if (in_cur.len < 56) must_follow = 1;
          cell_sent(in_cur);
          in_cur = null;
        end
      end else begin
        if (can_start || must_follow) begin
          // add cells go first, but a waiting request gets every other cell slot, so
          // that an add backlog does not hold the configuration back
          if (in_q.size() > 0 && (!host_add_first || in_q_first || !host_last_queued)) in_cur = in_q.pop_front();
          else begin
            in_cur = host_pace();
            if (in_cur == null && in_q.size() > 0) in_cur = in_q.pop_front();
          end
          if (in_cur != null) host_last_queued = in_cur.kind != 0;
          if (in_cur == null && (host_greedy || must_follow)) in_cur = make_idle();
          must_follow = 0;
          if (in_cur != null) in_q_first = 0;
        end
        if (in_cur != null) begin
          if (in_cur.kind == 1) in_cur.req.t_start = $realtime;
          if (in_cur.kind == 0)
            for (int p = 0; p < 2; p++)
              for (int c = 0; c < 6; c++) begin
                bit in_step;
                in_cur.head_ptr[p][c] = tm_h[p][0] == null ? -1 : read_at(p, tm_h[p][0], c, in_step);
                if (tm_h[p][1] != null) begin
                  int at = read_at(p, tm_h[p][1], c, in_step);
                  if (at < in_cur.head_ptr[p][c]) in_cur.head_ptr[p][c] = at;
                end
              end
          if (!rdy_hist[0]) host_starts_late++;
          if (rdy_hist == 0) host_starts_blind++;
          host_d = in_cur.b[0];
          host_soc = 1;
          in_idx = 1;
          if (in_cur.len == 1) begin
            cell_sent(in_cur);
            in_cur = null;
          end
        end else begin
          host_d = host_junk ? 8'($urandom) : 8'h00;
          host_soc = 0;
        end
      end
      if (fab_in_ready !== 1'b1) ready_low_cycles++;
      rdy_hist = {rdy_hist[6:0], fab_in_ready === 1'b1};
    endfunction


    // REPLIES
    function int replies_before(real t);
      int n = 0;
      foreach (reply_times[i]) if (reply_times[i] < t) n++;
      return n;
    endfunction

    function void reply_rx(logic [7:0] c [56], real t);
      int tag = c[1];
      Req r = null;
      while (req_q.size() > 0) begin
        Req h = req_q[0];
        if (h.tag == tag && h.sent && h.reply_expected) begin
          r = h;
          void'(req_q.pop_front());
          break;
        end
        if ((h.may_discard || h.may_lose || !h.reply_expected) && h.sent) begin
          void'(req_q.pop_front());
          h.answered = 1;
          h.discarded = 1;
          if (h.may_discard) begin
            int pend_max = accepted_total - replies_before(h.t_start - 600.0);
            m_cnt[0]++;
            irq_expect(IRQ_DISCARD, t + 2000.0);
            note($sformatf("request tag %0d was discarded (%0d replies could be pending)", h.tag, pend_max));
            if (pend_max < 4)
              fail($sformatf("request tag %0d discarded although at most %0d replies were pending", h.tag, pend_max));
          end
          continue;
        end
        break;
      end
      if (r == null) begin
        fail($sformatf("reply with tag %0d does not answer the oldest request (tag %0d)", tag,
                       head_tag()));
        reply_times.push_back(t);
        return;
      end
      if (r.may_discard) begin
        int pend_min = accepted_total - replies_before(r.t_end + 2000.0);
        if (pend_min >= 4)
          fail($sformatf("request tag %0d was answered although %0d replies were pending at its arrival", r.tag, pend_min));
      end
      reply_times.push_back(t);
      accepted_total++;
      n_replies++;
      reply_check(r, c, t);
    endfunction

    function void reply_check(Req r, logic [7:0] c [56], real t);
      logic [7:0] pl [48];
      int st;
      logic [15:0] d;
      bit ok_ok = 0, ok_busy = 0, ok_ref = 0, ok_bad_addr = 0, ok_bad_op = 0;
      string what;
      for (int i = 0; i < 48; i++) pl[i] = c[8 + i];
      st = pl[5];
      d = {pl[3], pl[4]};
      r.t_reply = t;
      r.answered = 1;
      r.got_status = st;
      r.got_data = d;
      what = $sformatf("reply tag %0d (opcode %0d address %04h data %04h)", r.tag, r.op, r.addr, r.data);
      for (int i = 2; i < 7; i++) if (c[i] != 0) fail($sformatf("%s: header byte %0d is %02h", what, i, c[i]));
      if (pl[0] != 8'(r.op) || {pl[1], pl[2]} != 16'(r.addr))
        fail($sformatf("%s: echoes opcode %0d address %04h", what, pl[0], {pl[1], pl[2]}));
      for (int i = 6; i < 48; i++)
        if (pl[i] != 0) begin
          fail($sformatf("%s: payload byte %0d is %02h", what, i, pl[i]));
          break;
        end
      if (r.op < 1 || r.op > 5) ok_bad_op = 1;
      else if (r.op == OP_WRITE) begin
        if (!reg_writable(r.addr)) ok_bad_addr = 1;
        else if (is_table_write(r.addr) || (r.addr >> 8) == 2 || (r.addr >> 8) == 3) begin
          int bs = busy_state(r.t_end, t);
          if ((r.addr >> 8) == 2 || (r.addr >> 8) == 3) begin
            ok_ok = 1;
            ok_busy = bs != 0;
          end else begin
            ok_ok = bs != 1;
            ok_busy = bs != 0;
          end
        end else ok_ok = 1;
      end else if (r.op == OP_READ) begin
        if (!reg_readable(r.addr)) ok_bad_addr = 1;
        else ok_ok = 1;
      end else if (r.op == OP_SWAP) begin
        bit queued = 0;
        bit unsure = r.t_start < valid_unsure_until;
        foreach (swq[i]) begin
          if (swq[i] == r.swap) break;
          if (swq[i].kind == 0 && !swq[i].started && !swq[i].cancelled) queued = 1;
        end
        ok_ok = (m_valid || unsure) && !queued;
        ok_ref = !m_valid || unsure || queued;
      end else if (r.op == OP_VALIDATE) begin
        int bs = busy_state(r.t_end, t);
        ok_ok = bs != 1;
        ok_busy = bs != 0;
      end else ok_ok = 1;
      if (r.want_status >= 0 && st != r.want_status)
        fail($sformatf("%s: status %0d, the test expects %0d", what, st, r.want_status));
      if (!((st == ST_OK && ok_ok) || (st == ST_BUSY && ok_busy) || (st == ST_REFUSED && ok_ref) ||
            (st == ST_BAD_ADDRESS && ok_bad_addr) || (st == ST_BAD_OPCODE && ok_bad_op))) begin
        fail($sformatf("%s: status %0d not allowed (OK %0d BUSY %0d REFUSED %0d BAD_ADDRESS %0d BAD_OPCODE %0d)",
                       what, st, ok_ok, ok_busy, ok_ref, ok_bad_addr, ok_bad_op));
        return;
      end
      if (r.op == OP_SWAP && r.swap != null && st != ST_OK) begin
        if (r.swap.flip[0] >= 0.0 || r.swap.flip[1] >= 0.0)
          fail($sformatf("%s: refused, but a transmit frame already took the standby tables", what));
        r.swap.cancelled = 1;
      end
      if (r.op == OP_READ && st == ST_OK) begin
        string m = read_check(r, d);
        if (m != "") fail($sformatf("%s: %s", what, m));
      end else if (r.op == OP_READ) begin
        if (d != 0 && d != 16'(r.data)) fail($sformatf("%s: data %04h on a refused read", what, d));
      end else if (d != 16'(r.data)) fail($sformatf("%s: echoes data %04h", what, d));
      if (st != ST_OK) return;
      if (r.op == OP_WRITE) write_apply(r);
      if (r.op == OP_VALIDATE) m_valid = 1;
      if (r.op == OP_SWAP) begin
        Swap s = r.swap;
        s.prov = 0;
        s.cmd_t1 = t;
        if (s.started) cmd_arm(s);
        // a command that meets a pin swap still copying is cancelled when that swap arms
        foreach (swq[i])
          if (swq[i] != s && swq[i].kind != 0 && swq[i].started && !swq[i].done && swq[i].arm_hi > r.t_start &&
              !s.cancelled && !s.started) begin
            s.cancelled = 1;
            irq_expect(IRQ_SWAP_CANCEL, swq[i].arm_hi + 1000.0);
            note("SWAP queued behind a pin swap, expected to be cancelled");
          end
      end
    endfunction

    // EGRESS MONITOR
    logic [7:0] eg_b [56];
    int   eg_n = 0, eg_cnt = 0;
    bit   eg_sync = 0;
    bit   eg_missing = 0;
    int   eg_types [16];
    real  drop_soc_t [$];
    int   drop_soc_ch [$];      // port * 8 + channel of each
    bit   fab_rst_window = 0;
    bit   eg_rst_seen = 0;      // fab_in_ready has fallen in this fabric reset window
    bit   eg_cut = 0;           // the cell being collected was on the pins when the reset came
    int   eg_nonzero_in_reset = 0;
    int   ready_low_run = 0;
    real  eg_first_after_t = -1.0;
    int   idle_cells = 0;

    function void eg_step(logic [7:0] d, logic s, logic fab_in_ready);
      real t = $realtime;
      if (fab_in_ready !== 1'b1) ready_low_run++;
      else ready_low_run = 0;
      if (fab_rst_window && ready_low_run > 6 && (d !== 8'h00 || s !== 1'b0)) begin
        if (eg_nonzero_in_reset == 0) fail($sformatf("egress pins not low during the fabric reset (data %02h soc %0b)", d, s));
        eg_nonzero_in_reset++;
      end
      if (s === 1'b1) begin
        if (eg_sync && eg_cnt != 56 && !fab_rst_window)
          fail($sformatf("fab_out_soc after %0d cycles, expected 56", eg_cnt));
        if (eg_first_after_t >= 0.0) begin
          if (t - eg_first_after_t > 64.0 * 10.0 + 5.0)
            fail($sformatf("first egress cell %0.0f ns after the end of reset, expected within 64 cycles", t - eg_first_after_t));
          eg_first_after_t = -1.0;
        end
        eg_sync = 1;
        eg_cnt = 0;
        eg_n = 0;
        eg_missing = 0;
        eg_cut = 0;
      end

      // the fabric discards the cell that the reset cuts short, and so does the monitor
      if (!fab_rst_window) eg_rst_seen = 0;
      else if (!eg_rst_seen && fab_in_ready !== 1'b1) begin
        eg_rst_seen = 1;
        if (eg_n < 56) eg_cut = 1;
      end

      if (!eg_sync) return;
      if (eg_n < 56) begin
        eg_b[eg_n] = d;
        eg_n++;
        if (eg_n == 56 && eg_cut)
          note($sformatf("cell cut by the fabric reset and discarded, header %02h %02h %02h %02h", eg_b[0], eg_b[1], eg_b[2],
                         eg_b[3]));
        else if (eg_n == 56) eg_cell(t - 55.0 * 10.0);
      end
      eg_cnt++;
      if (eg_cnt > 56 && !eg_missing && !fab_rst_window) begin
        fail("no fab_out_soc 56 cycles after the previous one");
        eg_missing = 1;
      end
    endfunction

    function void eg_cell(real t_soc);
      logic [7:0] h = crc8(eg_b);
      int typ = eg_b[0][7:4];
      eg_types[typ]++;
      if (eg_b[7] != h) begin
        fail($sformatf("egress cell HEC %02h, expected %02h (header %02h %02h %02h %02h %02h %02h %02h)", eg_b[7], h,
                       eg_b[0], eg_b[1], eg_b[2], eg_b[3], eg_b[4], eg_b[5], eg_b[6]));
        return;
      end
      case (typ)
        0: begin
          idle_cells++;
          for (int i = 0; i < 56; i++)
            if (eg_b[i] != 0) begin
              fail($sformatf("idle cell byte %0d is %02h", i, eg_b[i]));
              break;
            end
        end
        1: begin
          int p = eg_b[0][3];
          int c = eg_b[0][2:0];
          DropCellRx x = new;
          if (c > 5) begin
            fail($sformatf("drop cell for channel %0d", c));
            return;
          end
          x.seq = {eg_b[2], eg_b[3]};
          x.j1 = eg_b[4];
          x.t = t_soc;
          for (int i = 0; i < 48; i++) x.pl[i] = eg_b[8 + i];
          if (eg_b[5] != 0 || eg_b[6] != 0) fail($sformatf("drop cell header bytes 5, 6 are %02h %02h", eg_b[5], eg_b[6]));
          if (eg_b[1] != m_drop[p][c][7:0] && m_drop[p][c][15])
            fail($sformatf("drop cell %s channel %0d carries connection %02h, register holds %02h",
                           p ? "East" : "West", c, eg_b[1], m_drop[p][c][7:0]));
          if (x.j1 > 47 && x.j1 != 255) fail($sformatf("drop cell J1 offset %0d", x.j1));
          drop_soc_t.push_back(t_soc);
          drop_soc_ch.push_back(p * 8 + c);
          drop_cell_rx(p, c, x);
        end
        3: reply_rx(eg_b, t_soc);
        default: fail($sformatf("egress cell of type %0d", typ));
      endcase
    endfunction



    // DROP STREAMS AND CHECKER
    int     db_done [2];
    longint drop_cells_checked = 0;
    real    drop_off_t [2][6];

    function void drop_build(int p, int fid, int bank);
      int slot = fid & 1;
      if (fid <= db_done[p]) return;
      db_done[p] = fid;
      for (int pos = 0; pos < FRAME_BYTES; pos++) begin
        int ts, c;
        logic [4:0] m;
        DropChan k;
        if (rx_rfid[p][slot][pos] != fid || !rx_rf[p][slot][pos][0]) continue;
        ts = (pos % 1080) % 12;
        m = m_rxmap[bank][p][ts];
        if (m[4:3] != 2'd1 && m[4:3] != 2'd2) continue;
        c = m[2:0];
        if (c > 5 || !drop_track[p][c]) continue;
        k = dch[p][c];
        foreach (k.per[i])
          if (k.per[i].want_srch && rx_rt[p][slot][pos] >= k.per[i].srch_t) begin
            k.per[i].srch = k.base + k.d.size();
            k.per[i].want_srch = 0;
          end
        k.d.push_back(rx_rd[p][slot][pos]);
        k.j.push_back(rx_rf[p][slot][pos][1]);
        k.t.push_back(rx_rt[p][slot][pos]);
      end
      for (int c = 0; c < 6; c++) drop_try(p, c);
    endfunction

    function void drop_timeout(int p, int fid);
      if (fid > db_done[p]) drop_build(p, fid, bank_dir[p]);
    endfunction

    function void drop_cell_rx(int p, int c, DropCellRx x);
      DropChan k = dch[p][c];
      if (!m_drop[p][c][15]) begin
        if ($realtime - drop_off_t[p][c] > 20000.0) begin
          fail($sformatf("drop cell from disabled %s channel %0d (seq %0d)", p ? "East" : "West", c, x.seq));
          return;
        end
        // a reset left no period to check the cell against
        if (k.per.size() == 0) return;
      end
      x.per = k.open();
      k.pend.push_back(x);
      drop_try(p, c);
    endfunction

    // Each cell is judged against the enable period that was open when it left the
    // chip, so a cell that waits for its frame to be folded in across a disable and
    // a new enable is still checked against the stream it was packed from.
    function void drop_try(int p, int c);
      DropChan k = dch[p][c];
      string nm = $sformatf("%s drop channel %0d", p ? "East" : "West", c);
      while (k.pend.size() > 0) begin
        DropCellRx x = k.pend[0];
        DropPeriod e = x.per;
        longint total = k.base + k.d.size();
        longint pos;
        bit ok;
        int jexp [$];
        if (!e.synced) begin
          longint found = -1;
          if (e.srch < 0) begin
            if ($realtime - x.t > 3.0 * FRAME_NS) begin
              fail($sformatf("%s: cell seq %0d arrived but no enabled stream feeds it", nm, x.seq));
              void'(k.pend.pop_front());
              continue;
            end
            break;
          end
          if (x.seq != 0 && e.last_seq < 0 && !e.seq_noted) begin
            fail($sformatf("%s: first cell after enable has sequence number %0d, expected 0", nm, x.seq));
            e.seq_noted = 1;
          end
          for (longint i = (e.srch - 1600 > k.base ? e.srch - 1600 : k.base); i + 48 <= total; i++) begin
            bit m = 1;
            for (int b = 0; b < 48; b++)
              if (k.d[i - k.base + b] != x.pl[b]) begin
                m = 0;
                break;
              end
            if (m) begin
              found = i;
              break;
            end
          end
          if (found < 0) begin
            if (total - e.srch > 3 * 1600 || $realtime - x.t > 3.0 * FRAME_NS) begin
              fail($sformatf("%s: payload of cell seq %0d matches no 48 received SPE bytes of its timeslots", nm, x.seq));
              e.last_seq = x.seq;
              void'(k.pend.pop_front());
              continue;
            end
            break;
          end
          // a cell packed before the enable is reported and not taken as the start of the new stream
          if (found < e.srch) begin
            if (!e.stale_noted)
              fail($sformatf("%s: first cell after enable (seq %0d) carries bytes received %0d bytes before the enable",
                             nm, x.seq, e.srch - found));
            else note($sformatf("%s: cell seq %0d also carries bytes from before the enable", nm, x.seq));
            e.stale_noted = 1;
            void'(k.pend.pop_front());
            continue;
          end
          e.synced = 1;
          e.off = found - 48 * longint'(x.seq);
        end
        pos = e.off + 48 * longint'(x.seq);
        if (pos + 48 > total) begin
          if ($realtime - x.t > 3.0 * FRAME_NS) begin
            fail($sformatf("%s: cell seq %0d left the chip before its bytes were received", nm, x.seq));
            void'(k.pend.pop_front());
            continue;
          end
          break;
        end
        if (pos < k.base) begin
          fail($sformatf("%s: cell seq %0d repeats bytes already delivered", nm, x.seq));
          void'(k.pend.pop_front());
          continue;
        end
        ok = 1;
        for (int b = 0; b < 48; b++) begin
          if (k.d[pos - k.base + b] != x.pl[b]) begin
            if (ok) begin
              int sh = 999;
              fail($sformatf("%s: cell seq %0d byte %0d is %02h, received SPE byte was %02h (received at %0.3f us)", nm, x.seq, b,
                             x.pl[b], k.d[pos - k.base + b], k.t[pos - k.base + b] / 1000.0));
              for (int d = -64; d <= 64 && sh == 999; d++) begin
                bit m = 1;
                for (int f = b; f < 48 && m; f++)
                  if (pos - k.base + f + d < 0 || pos + f + d >= total || k.d[pos - k.base + f + d] != x.pl[f]) m = 0;
                if (m) sh = d;
              end
              if (sh != 999) note($sformatf("%s: the rest of the cell matches the received bytes %0d bytes %s", nm,
                                            sh < 0 ? -sh : sh, sh < 0 ? "earlier (bytes repeated)" : "later (bytes lost)"));
            end
            ok = 0;
          end
          if (k.j[pos - k.base + b]) jexp.push_back(b);
        end
        if (!ok) begin
          int nbad = 0;
          for (int b = 0; b < 48; b++) if (k.d[pos - k.base + b] != x.pl[b]) nbad++;
          note($sformatf("%s: cell seq %0d differs in %0d of 48 bytes, starts %02h %02h %02h %02h, expected %02h %02h %02h %02h",
                         nm, x.seq, nbad, x.pl[0], x.pl[1], x.pl[2], x.pl[3], k.d[pos - k.base], k.d[pos - k.base + 1],
                         k.d[pos - k.base + 2], k.d[pos - k.base + 3]));
        end
        // a disabled channel stops at once, so its last cell holds no byte received after the disable took effect
        if (k.t[pos - k.base + 47] > e.off_t)
          fail($sformatf("%s: cell seq %0d carries bytes received up to %0.3f us, after the channel was disabled at %0.3f us",
                         nm, x.seq, k.t[pos - k.base + 47] / 1000.0, e.off_t / 1000.0));
        if (jexp.size() == 0 && x.j1 != 255)
          fail($sformatf("%s: cell seq %0d J1 offset %0d, no J1 in its bytes", nm, x.seq, x.j1));
        if (jexp.size() > 0) begin
          bit any = 0;
          foreach (jexp[i]) if (jexp[i] == x.j1) any = 1;
          if (!any) fail($sformatf("%s: cell seq %0d J1 offset %0d, expected %0d", nm, x.seq, x.j1, jexp[0]));
        end
        // cells lost in a fabric reset leave one forward gap, at the first cell after it
        if (e.last_seq >= 0 && x.seq != ((e.last_seq + 1) & 16'hFFFF)) begin
          int ahead = (x.seq - e.last_seq) & 16'hFFFF;
          if (x.t <= k.ovf_until && ahead >= 1 && ahead < 32768) k.lost += ahead - 1;
          else if (!(x.t >= k.gap_t && ahead >= 1 && ahead < 32768))
            fail($sformatf("%s: sequence number %0d follows %0d", nm, x.seq, e.last_seq));
          else note($sformatf("%s: sequence number %0d follows %0d across the fabric reset", nm, x.seq, e.last_seq));
        end
        if (x.t >= k.gap_t) k.gap_t = 1.0e18;
        e.last_seq = x.seq;
        e.checked++;
        drop_cells_checked++;
        void'(k.pend.pop_front());
        while (k.base < pos + 48 && k.d.size() > 0) begin
          void'(k.d.pop_front());
          void'(k.j.pop_front());
          void'(k.t.pop_front());
          k.base++;
        end
      end
      while (k.per.size() > 1 && (k.pend.size() == 0 || k.pend[0].per != k.per[0])) void'(k.per.pop_front());
      if (k.per.size() == 0) begin
        k.base += k.d.size();
        k.d.delete();
        k.j.delete();
        k.t.delete();
      end
    endfunction

    // Fold in what has arrived of the frames still open, then nothing may be left over.
    function void drop_final_check();
      for (int p = 0; p < 2; p++) begin
        int fid = drv_fid[p];
        if (fid - 1 > db_done[p]) drop_build(p, fid - 1, bank_dir[p]);
        if (fid > db_done[p]) drop_build(p, fid, bank_dir[p]);
      end
      for (int p = 0; p < 2; p++)
        for (int c = 0; c < 6; c++)
          if (dch[p][c].pend.size() > 0) begin
            DropChan k = dch[p][c];
            fail($sformatf("%s drop channel %0d: %0d cells left unchecked (first seq %0d)", p ? "East" : "West", c,
                           k.pend.size(), k.pend[0].seq));
            if (debug) note($sformatf("debug synced %0b off %0d base %0d total %0d srch %0d last %0d", k.pend[0].per.synced,
                                      k.pend[0].per.off, k.base, k.base + k.d.size(), k.pend[0].per.srch,
                                      k.pend[0].per.last_seq));
          end
    endfunction


    // ADD CHANNEL MODEL
    bit  played_seq [int];
    bit  played_on [int];         // port, channel, connection and sequence of each
    int  played_cells [2][6];

    function void add_chan_empty(int p, int c);
      ach[p][c] = new;
      for (int i = 0; i < 2; i++)
        if (tm_h[p][i] != null) begin
          tm_h[p][i].ptr[c] = 0;
          tm_h[p][i].idx[c] = 0;
          tm_h[p][i].mode[c] = 0;
          tm_h[p][i].take_from[c] = -1;
          if (tm_h[p][i].led[c]) tm_h[p][i].led_until[c] = $realtime;
          tm_h[p][i].led[c] = 0;
        end
    endfunction

    function bit chan_played(int p, int c, int bank);
      for (int ts = 0; ts < 12; ts++)
        if (m_txmap[bank][p][ts][4:3] == 2'd1 && m_txmap[bank][p][ts][2:0] == 3'(c)) return 1;
      return 0;
    endfunction

    // Read position of a channel in its cell list. A channel in step with a leader reads
    // where the leader does, and holds nothing when the leader has run dry. Where the two
    // lists cannot be matched the position is unknown and the channel's own pointer is returned.
    function int read_at(int p, TxHyp h, int c, output bit in_step);
      int l;
      int k;
      string why;
      bit unfed;
      in_step = 0;
      if (h == null) return 0;
      if (h.played[c] || !h.led[c]) return h.ptr[c];
      l = leader_of(p, h.played, c);
      if (l < 0) return h.ptr[c];
      if (h.ptr[l] >= ach[p][l].cells.size()) begin
        in_step = 1;
        return ach[p][c].cells.size();
      end
      k = follow_index(p, l, c, h.ptr[l], why, unfed);
      in_step = k >= 0;
      return k >= 0 ? k : h.ptr[c];
    endfunction

    function void chan_accept(int p, int c, int cid, int seq, int j1, real t, bit maybe, int head_ptr);
      AddChan ch = ach[p][c];
      TxHyp h = tm_h[p][0];
      int nfill = 0;
      int held_hi, held_lo = 0;
      bit ovf_may = 0;
      bit in_step;
      int at = read_at(p, h, c, in_step);
      bit lost = h.led[c] && !h.played[c] && !in_step;   // in step at a place the model cannot tell
      if (ch.have_first) begin
        int k = (seq - ch.exp_seq) & 16'hFFFF;
        if (k >= 1 && k <= 12) nfill = k;
      end
      // The chip may decide on room as soon as the header is in, before the cell then at
      // the transmit pins has finished, so the upper bound counts from the play pointer at byte 0.
      if (head_ptr < 0 || head_ptr > at) head_ptr = at;
      held_hi = ch.cells.size() - head_ptr;
      for (int i = at; i < ch.cells.size(); i++)
        if (!ch.cells[i].optional && ch.cells[i].t_sent + INGRESS_NS <= t) held_lo++;
      held_lo -= 2;
      if (chan_played(p, c, bank_dir[1 - p]) || (bank_unsure(t) && chan_played(p, c, 1 - bank_dir[1 - p])) || in_step || lost) begin
        if (held_lo + nfill + 1 > 13 && !bank_unsure(t) && !lost) begin
          irq_expect(IRQ_OVERFLOW, t + INGRESS_NS + 1000.0);
          chs_may[p][c] |= 16'h0200;
          chs_must[p][c] |= 16'h0200;
          ch.have_first = 1;
          ch.exp_seq = (seq + 1) & 16'hFFFF;
          return;
        end
        if (held_hi + nfill + 1 > 13) begin
          ovf_may = 1;
          irq_may |= IRQ_OVERFLOW;
          chs_may[p][c] |= 16'h0200;
        end
      end
      for (int i = 0; i < nfill; i++) begin
        AddCell f = new;
        f.fill = 1;
        f.cid = cid;
        f.seq = -1;
        f.j1 = 255;
        f.t_sent = t;
        f.optional = maybe || ovf_may;
        ch.cells.push_back(f);
      end
      begin
        AddCell x = new;
        x.fill = 0;
        x.cid = cid;
        x.seq = seq;
        x.j1 = j1;
        x.t_sent = t;
        x.optional = maybe || ovf_may;
        x.room_may = ovf_may && !maybe;
        x.head_ptr = head_ptr;
        x.nfill = nfill;
        ch.cells.push_back(x);
      end
      ch.have_first = 1;
      ch.exp_seq = (seq + 1) & 16'hFFFF;
    endfunction

    // An add cell reaches every channel that its connection entries name and that it owns.
    function void steer_add(int cid, int seq, int j1, real t, int head_ptr [2][6]);
      bit unsure = bank_unsure(t);
      for (int p = 0; p < 2; p++) begin
        bit [5:0] sure = 0, maybe = 0;
        for (int alt = 0; alt < 2; alt++) begin
          int a = alt ? 1 - bank_conn : bank_conn;
          logic [15:0] e = m_conn[a][p][cid];
          logic [15:0] s = m_conn[1 - a][p][cid];
          bit [5:0] m = 0;
          logic [3:0] u;
          if (alt && !unsure) continue;
          if (e[11] && e[10:8] < CHANNELS) m[e[10:8]] = 1;
          if (e[7] && e[6:4] < CHANNELS) m[e[6:4]] = 1;
          if (e[3] && e[2:0] < CHANNELS) m[e[2:0]] = 1;
          case (s[15:14])
            2'd0: u = s[11:8];
            2'd1: u = s[7:4];
            2'd2: u = s[3:0];
            default: u = 0;
          endcase
          if (u[3] && u[2:0] < CHANNELS) m[u[2:0]] = 1;
          if (!alt) sure = m;
          else maybe = m ^ sure;
        end
        for (int c = 0; c < 6; c++)
          if ((sure[c] || maybe[c]) && m_owner[p][c][15] && m_owner[p][c][7:0] == 8'(cid))
            chan_accept(p, c, cid, seq, j1, t, maybe[c], head_ptr[p][c]);
      end
    endfunction

    // TRANSMIT MONITORS
    int     tm_pos [2], tm_len [2], tm_frame [2];
    bit     tm_dual [2];
    TxHyp   tm_h [2][2];
    int     tm_bank [2][2];
    int     tm_mode [2];
    bit     tm_aligned [2];
    int     tm_ref_fid [2];
    real    tm_ref_t [2];
    real    tm_dist_t [2];
    bit     tm_in_dist [2];
    bit     tm_dist_slip [2];
    int     tm_force_ais [2];
    int     tm_either [2];
    int     tm_dist_more [2];    // whole frames after a disturbed one that go unchecked as well
    real    tm_dist_until [2];   // and every frame that starts before this
    int     tm_c1_lat [2];       // line cycles from the opposite receive C1 to the last transmit C1
    bit     tm_len_free [2];
    bit     tm_on [2];
    int     tm_just_from [2];
    int     tm_frames [2];
    int     tm_zrun [2], tm_zrun_max [2];
    real    tm_zrun_t0 [2], tm_zrun_a [2], tm_zrun_b [2];
    real    tm_c1_hist [2][$];
    real    tm_zero_lo [2], tm_zero_hi [2];
    bit     tm_seen_c1 [2];
    real    lat_max = 0.0;
    real    lat_seen [2];        // longest pass-through since the test cleared it, by transmit port
    int     cap_ts [2] = '{-1, -1};   // timeslot whose SPE bytes are recorded, -1 none
    logic [7:0] cap_d [2][$];
    real    cap_t [2][$];
    int     just_seen [2];
    longint pass_checked = 0, add_checked = 0, ais_checked = 0;
    int     takeovers_checked = 0;
    longint pass_port [2];
    real    tm_pause_t [2];      // opposite receive stream paused since, 1e18 while it runs
    real    tm_pause_from [2];   // the current frame turns to AIS no earlier than this
    bit     tm_alone [2];        // the transmit frame may be running alone and realign once
    int     tm_slip [2];         // 0 none, 1 expected from tm_slip_t, 3 refilling until the next C1
    real    tm_slip_t [2], tm_slip_dead [2];
    bit     tm_slip_tail [2];    // no add timeslot in play, so every byte up to the C1 is zero or AIS
    int     tm_slip_zeros [2];
    bit     tm_slip_zdone [2];   // the run of refill zeros has ended
    logic [9:0] tm_slip_run [2][$];   // bytes from the slip to the next C1
    real    tm_slip_at [2];      // the slip was seen
    int     tm_slips [2];
    bit     tm_slip_bad [2];
    bit     tm_probe [2];
    bit     tm_probe_bad [2];
    string  tm_probe_msg [2];

    function void herr(int q, TxHyp h, string msg);
      string m = $sformatf("%s transmit frame %0d: %s", q ? "East" : "West", tm_frame[q], msg);
      if (tm_probe[q]) begin
        if (!tm_probe_bad[q]) tm_probe_msg[q] = msg;
        tm_probe_bad[q] = 1;
        return;
      end
      h.errors++;
      if (!tm_dual[q]) fail(m);
      else if (h.msgs.size() < 4) h.msgs.push_back(m);
    endfunction

    // A note on a frame checked against both banks waits for the bank to be settled.
    function void hnote(int q, TxHyp h, string msg);
      string m = $sformatf("%s transmit frame %0d: %s", q ? "East" : "West", tm_frame[q], msg);
      if (tm_probe[q]) return;
      if (!tm_dual[q]) note(m);
      else h.notes.push_back(m);
    endfunction

    function void play_update(int q, TxHyp h, int bank);
      bit was [6] = h.played;
      for (int c = 0; c < 6; c++) begin
        bit pl = chan_played(q, c, bank);
        if (pl && !h.played[c]) begin
          h.played[c] = 1;
          h.played_since[c] = tm_ref_t[q];
          h.filler_after_play[c] = 0;
          h.counting[c] = 1;
          if (h.mode[c] != 2) h.mode[c] = 0;
          take_over(q, h, c, leader_of(q, was, c));
        end
        if (!pl && h.played[c]) begin
          h.played[c] = 0;
          h.unplayed_since[c] = tm_ref_t[q];
        end
      end

      // channels in step with a played one
      for (int c = 0; c < 6; c++) begin
        bit f = !h.played[c] && leader_of(q, h.played, c) >= 0;
        if (f && !h.led[c]) h.led_since[c] = tm_ref_t[q];
        if (!f && h.led[c]) h.led_until[c] = tm_ref_t[q];
        h.led[c] = f;
      end
      for (int ts = 0; ts < 12; ts++) h.just[ts] = 0;
      h.pass_state = -1;
      h.pause_ais = 0;
      h.errors = 0;
      h.msgs.delete();
      h.notes.delete();
      h.taken = 0;
      h.done_cells.delete();
    endfunction

    function int cell_seq(int q, int c, int k);
      if (k < ach[q][c].cells.size()) return ach[q][c].cells[k].seq;
      return -1;
    endfunction

    function bit add_skippable(int q, TxHyp h, int c, int k);
      AddChan ch = ach[q][c];
      int n = ch.cells.size();
      if (ch.cells[k].optional) return 1;
      if (k + m_prefill[q] < n)
        if (ch.cells[k + m_prefill[q]].t_sent < h.played_since[c] + LOOKUP_NS + 2000.0) return 1;
      return 0;
    endfunction

    // The play pointer jumps from its cell to cell k. A cell passed over for lack of room
    // must have met a full buffer, and at most the cells from the play pointer at its header
    // up to it, less those also passed over, can have been held then.
    function void add_skip(int q, TxHyp h, int c, int k);
      AddChan ch = ach[q][c];
      if (tm_dual[q]) return;
      for (int i = h.ptr[c]; i < k && i < ch.cells.size(); i++) begin
        AddCell x = ch.cells[i];
        int held = 0;
        x.skipped = 1;
        if (x.fill || !x.room_may || !h.played[c] || x.t_sent < h.played_since[c] + LOOKUP_NS + 3000.0) continue;
        for (int j = x.head_ptr; j < i - x.nfill; j++)
          if (!ch.cells[j].skipped) held++;
        if (debug) note($sformatf("debug %s add channel %0d passes over cell seq %0d, at most %0d cells held at its header", q ? "East" : "West", c,
                                  x.seq, held));
        if (held + x.nfill + 1 <= 13)
          herr(q, h, $sformatf("add channel %0d discarded cell seq %0d although at most %0d cells and %0d fill cells were held when it arrived",
                               c, x.seq, held, x.nfill));
      end
    endfunction

    function int add_find(int q, TxHyp h, int c, logic [7:0] d, logic j1, bit fill_ok);
      AddChan ch = ach[q][c];
      for (int k = h.ptr[c]; k < ch.cells.size(); k++) begin
        AddCell x = ch.cells[k];
        if (!x.fill && d == add_payload(x.cid, x.seq, 0) && j1 == (x.j1 == 0)) return k;
        if (!(x.fill && fill_ok) && !add_skippable(q, h, c, k)) return -1;
      end
      return -1;
    endfunction

    // Cells held by an add channel when the pins show the current byte: lo and hi bounds.
    function void fill_bounds(int q, TxHyp h, int c, output int lo, output int hi);
      AddChan ch = ach[q][c];
      int n = ch.cells.size();
      int used = h.ptr[c] + ((h.mode[c] == 1 && h.idx[c] > 0) ? 1 : 0);
      int arr = 0;
      real t = $realtime - 1000.0;
      for (int k = n - 1; k >= 0; k--)
        if (ch.cells[k].t_sent + INGRESS_NS <= t) begin
          arr = k + 1;
          break;
        end
      hi = n - used + 1;
      lo = arr - used - 1;
      if (lo < 0) lo = 0;
      if (hi > 13) hi = 13;
    endfunction

    function void add_resync(int q, TxHyp h, int c, logic [7:0] d);
      AddChan ch = ach[q][c];
      if (d == 8'hFF) begin
        h.sync_n[c] = 0;
        return;
      end
      for (int i = 0; i < 5; i++) h.sync_d[c][i] = h.sync_d[c][i + 1];
      h.sync_d[c][5] = d;
      if (h.sync_n[c] < 6) h.sync_n[c]++;
      if (h.sync_n[c] < 6) return;
      for (int k = (h.ptr[c] > 3 ? h.ptr[c] - 3 : 0); k < ch.cells.size(); k++) begin
        AddCell x = ch.cells[k];
        if (x.fill) continue;
        for (int i = 0; i <= 42; i++) begin
          bit m = 1;
          for (int b = 0; b < 6; b++)
            if (add_payload(x.cid, x.seq, i + b) != h.sync_d[c][b]) begin
              m = 0;
              break;
            end
          if (m) begin
            h.ptr[c] = k;
            h.idx[c] = i + 6;
            h.mode[c] = 1;
            h.sync_tries[c] = 0;
            h.fresh[c] = 0;
            h.settle[c] = 0;
            return;
          end
        end
      end
      h.sync_tries[c]++;
      if (h.sync_tries[c] == 300) herr(q, h, $sformatf("add channel %0d stream not found again after a disturbance", c));
    endfunction

    // A start is settled once 8 bytes match one cell, and only then is that cell checked
    // against PREFILL. Two cells can share their first bytes, so the cell found on the
    // first byte may be an older one that the chip has already trimmed.
    function void add_start_check(int q, TxHyp h, int c);
      AddChan ch = ach[q][c];
      int k = h.ptr[c];
      int n = h.start_n[c];
      int kk = k + m_prefill[q];
      real trim_since = h.unplayed_since[c] > h.led_until[c] ? h.unplayed_since[c] : h.led_until[c];
      h.settle[c] = 0;
      if (debug) note($sformatf("debug %s add channel %0d settles on cell %0d seq %0d with %0d cells sent", q ? "East" : "West", c, k,
                                ch.cells[k].seq, n - k));
      if (n - k < m_prefill[q] && h.played_since[c] < $realtime - 2.0 * FRAME_NS)
        herr(q, h, $sformatf("add channel %0d starts playing with %0d cells sent, PREFILL is %0d", c, n - k, m_prefill[q]));

      // cells that PREFILL newer ones followed well before the channel came into play must be gone
      if (kk < n) begin
        AddCell y = ch.cells[kk];
        if (y.t_sent + INGRESS_NS < h.played_since[c] - 1000.0 && y.t_sent > trim_since + 1000.0 && !y.optional)
          herr(q, h, $sformatf("add channel %0d starts with cell seq %0d although %0d newer cells (up to seq %0d) reached it while it was not played; PREFILL is %0d",
                               c, ch.cells[k].seq, n - k - 1, ch.cells[n - 1].seq, m_prefill[q]));
      end
    endfunction

    // CHANNELS IN STEP
    function int leader_of(int q, bit played [6], int c);
      logic [15:0] o = m_owner[q][c];
      if (!o[15]) return -1;
      for (int l = 0; l < CHANNELS; l++)
        if (l != c && played[l] && m_owner[q][l][15] && m_owner[q][l][7:0] == o[7:0]) return l;
      return -1;
    endfunction

    // Cell index in follower f of cell k of leader l, -1 when the start is free. Every cell
    // of l from the follower's first one up to k must be held by both and be sure. The
    // follower's first cells may be unsure for steering alone, as feeding may start with
    // any of them, and so may its cells from k on, which sets unfed.
    function int follow_index(int q, int l, int f, int k, output string why, output bit unfed);
      AddChan a = ach[q][l];
      AddChan b = ach[q][f];
      int j = k;
      int first = -1;
      bit lead_in = 1;
      unfed = 0;
      while (j < a.cells.size() && a.cells[j].fill) j++;
      if (j >= a.cells.size()) begin
        why = "the leader holds no next cell";
        return -1;
      end
      if (b.cells.size() == 0) begin
        why = "it holds no cell";
        return -1;
      end
      for (int i = j; i >= 0 && first < 0; i--)
        if (!a.cells[i].fill && a.cells[i].seq == b.cells[0].seq && a.cells[i].t_sent == b.cells[0].t_sent) first = i;
      if (first < 0 || first > k) begin
        why = $sformatf("it was fed from cell seq %0d, after the leader's cell seq %0d", b.cells[0].seq, a.cells[j].seq);
        return -1;
      end
      for (int i = first; i <= j; i++) begin
        AddCell x = a.cells[i];
        AddCell y;
        if (i - first >= b.cells.size()) begin
          why = $sformatf("it lacks cell seq %0d", x.seq);
          return -1;
        end
        y = b.cells[i - first];
        if (x.fill != y.fill || x.seq != y.seq || x.t_sent != y.t_sent) begin
          why = $sformatf("the two channels differ at the leader's cell seq %0d", x.seq);
          return -1;
        end
        if (!y.optional) lead_in = 0;
        if (y.optional && !y.room_may && !x.optional && i >= k) unfed = 1;
        else if (x.optional || (y.optional && (!lead_in || y.room_may))) begin
          string who = x.optional ? "the leader" : "it";
          why = $sformatf("cell seq %0d may have been discarded by %s", x.seq, who);
          return -1;
        end
      end
      return k - first;
    endfunction

    // Channel c comes into play while in step with leader l. Its first byte must follow the
    // leader's last one, unless the proviso of the rule fails, and then the start is free.
    function void take_over(int q, TxHyp h, int c, int l);
      string why = "";
      int n = 0;
      h.take_from[c] = -1;
      h.take_unfed[c] = 0;
      if (l < 0) return;
      if (h.mode[l] != 1) why = "the leader is not playing";
      else begin
        AddChan a = ach[q][l];
        int kl = h.ptr[l];
        int il = h.idx[l];
        int early = 0;
        if (h.led[c])
          foreach (ach[q][c].cells[i])
            if (ach[q][c].cells[i].t_sent < h.led_since[c] + LOOKUP_NS + INGRESS_NS) early++;
        if (il >= 48) begin
          kl++;
          il = 0;
        end
        if (early > m_prefill[q]) why = $sformatf("it may have trimmed %0d cells before it came into step", early);
        else
          // an unsettled cell of the leader may yet turn out to be a later one with the same first bytes
          for (int k = kl; k < a.cells.size() && n < 4; k++) begin
            bit m = k == kl;
            if (k > kl) begin
              if (!h.fresh[l] || il == 0 || il >= 8 || !add_skippable(q, h, l, k - 1)) break;
              m = !a.cells[k].fill;
              for (int b = 0; b < il && m; b++)
                if (add_payload(a.cells[k].cid, a.cells[k].seq, b) != h.pre[l][b] || (a.cells[k].j1 == b) != (a.cells[kl].j1 == b)) m = 0;
            end
            if (m) begin
              bit unfed;
              int kf = follow_index(q, l, c, k, why, unfed);
              if (unfed) h.take_unfed[c] = 1;
              if (kf < 0) begin
                n = 0;
                break;
              end
              h.take_k[c][n] = kf;
              h.take_i[c][n] = il;
              n++;
            end
          end
      end
      if (n == 0) begin
        hnote(q, h, $sformatf("add channel %0d comes in after channel %0d with a free start: %s", c, l, why));
        h.mode[c] = 2;
        h.sync_n[c] = 0;
        h.sync_tries[c] = 0;
        return;
      end
      h.take_from[c] = l;
      h.take_n[c] = n;
      h.mode[c] = 0;
    endfunction

    function void take_first(int q, TxHyp h, int c, logic [7:0] d, logic j1);
      AddChan ch = ach[q][c];
      int l = h.take_from[c];
      string want = "";
      h.take_from[c] = -1;
      for (int i = 0; i < h.take_n[c]; i++) begin
        int k = h.take_k[c][i];
        int b = h.take_i[c][i];
        AddCell x = ch.cells[k];
        logic [7:0] e = x.fill ? 8'hFF : add_payload(x.cid, x.seq, b);
        bit ej = !x.fill && x.j1 == b;
        if (d == e && j1 == ej) begin
          string what = x.fill ? "a fill cell" : $sformatf("cell seq %0d", x.seq);
          hnote(q, h, $sformatf("add channel %0d takes over from channel %0d at %s byte %0d", c, l, what, b));
          if (!tm_dual[q]) takeovers_checked++;
          else h.taken++;
          h.ptr[c] = k;
          h.idx[c] = b + 1;
          h.mode[c] = 1;
          h.counting[c] = 0;
          h.fresh[c] = 0;
          h.settle[c] = 0;
          return;
        end
        if (i > 0) want = {want, " or "};
        want = {want, $sformatf("byte %0d of cell seq %0d (%02h J1 %0b)", b, x.seq, e, ej)};
      end

      // Without the leader's cell the follower holds nothing, as long as nothing later surely reached it.
      if (h.take_unfed[c]) begin
        int k = h.take_k[c][0];
        bit later = 0;
        while (k < ch.cells.size() && ch.cells[k].fill) k++;
        for (int i = k + 1; i < ch.cells.size(); i++)
          if (!ch.cells[i].optional) later = 1;
        if (later) begin
          hnote(q, h, $sformatf("add channel %0d comes in after channel %0d with a free start: cell seq %0d may not have reached it",
                                c, l, cell_seq(q, c, k)));
          h.mode[c] = 2;
          h.sync_n[c] = 0;
          h.sync_tries[c] = 0;
          return;
        end
        if (d == 8'hFF && !j1) begin
          hnote(q, h, $sformatf("add channel %0d takes over from channel %0d empty, without cell seq %0d", c, l, cell_seq(q, c, k)));
          h.ptr[c] = k + 1;
          h.idx[c] = 0;
          if (h.counting[c]) h.filler_after_play[c]++;
          return;
        end
      end
      herr(q, h, $sformatf("add channel %0d takes over from channel %0d with byte %02h (J1 %0b), expected %s", c, l, d, j1, want));
      h.mode[c] = 2;
      h.sync_n[c] = 0;
      h.sync_tries[c] = 0;
    endfunction

    function void add_play(int q, TxHyp h, int c, logic [7:0] d, logic j1);
      AddChan ch = ach[q][c];
      int n = ch.cells.size();
      add_checked++;
      h.played_bytes[c]++;
      if (h.mode[c] == 2) begin
        add_resync(q, h, c, d);
        return;
      end
      if (h.mode[c] == 0 && h.take_from[c] >= 0) begin
        take_first(q, h, c, d, j1);
        return;
      end
      if (h.mode[c] == 0) begin
        int k;
        if (d == 8'hFF && !j1) begin
          int held = 0;
          if (h.counting[c]) h.filler_after_play[c]++;
          for (int i = (h.ptr[c] > n - 20 ? h.ptr[c] : n - 20); i < n; i++)
            if (i >= h.ptr[c] && !ch.cells[i].optional && ch.cells[i].t_sent + INGRESS_NS + 1500.0 < $realtime) held++;
          if (held >= m_prefill[q] && h.played_bytes[c] % 48 == 0)
            herr(q, h, $sformatf("add channel %0d plays filler although it holds %0d cells (PREFILL %0d)", c, held, m_prefill[q]));
          return;
        end
        if (h.idx[c] > 0 && h.idx[c] < 48 && h.ptr[c] < n) begin
          AddCell x = ch.cells[h.ptr[c]];
          if (!x.fill && d == add_payload(x.cid, x.seq, h.idx[c]) && j1 == (x.j1 == h.idx[c])) begin
            h.mode[c] = 1;
            h.idx[c]++;
            if (h.settle[c] && h.idx[c] >= 8) add_start_check(q, h, c);
            return;
          end
        end
        if (h.idx[c] > 0) begin
          h.ptr[c]++;
          h.idx[c] = 0;
        end
        k = add_find(q, h, c, d, j1, 1);
        if (k < 0) begin
          herr(q, h, $sformatf("add channel %0d starts with byte %02h (J1 %0b), not the first byte of a permitted cell (next seq %0d)",
                               c, d, j1, cell_seq(q, c, h.ptr[c])));
          h.mode[c] = 2;
          h.sync_n[c] = 0;
          return;
        end
        if (debug) note($sformatf("debug %s add channel %0d starts at cell %0d seq %0d with %0d cells sent", q ? "East" : "West", c, k, ch.cells[k].seq, n - k));
        add_skip(q, h, c, k);
        h.ptr[c] = k;
        h.idx[c] = 1;
        h.mode[c] = 1;
        h.counting[c] = 0;
        h.fresh[c] = 1;
        h.settle[c] = 1;
        h.start_n[c] = n;
        h.pre[c][0] = d;
        return;
      end
      if (h.idx[c] >= 48) begin
        AddCell x = ch.cells[h.ptr[c]];
        if (!x.fill) h.done_cells.push_back((q << 28) | (c << 24) | (x.cid << 16) | x.seq);
        h.ptr[c]++;
        h.idx[c] = 0;
      end
      if (h.idx[c] == 0) begin
        int k = h.ptr[c];
        int k2;
        if (k < n) begin
          AddCell x = ch.cells[k];
          if (x.fill && d == 8'hFF && !j1) begin
            h.idx[c] = 1;
            return;
          end
          if (!x.fill && d == add_payload(x.cid, x.seq, 0) && j1 == (x.j1 == 0)) begin
            h.idx[c] = 1;
            h.fresh[c] = 1;
            h.pre[c][0] = d;
            return;
          end
        end
        if (d == 8'hFF && !j1) begin
          if (k < n) begin
            AddCell x = ch.cells[k];
            if (!x.optional && x.t_sent + INGRESS_NS + 2000.0 < $realtime)
              herr(q, h, $sformatf("add channel %0d underruns although cell seq %0d was sent %0.1f us ago", c,
                                   x.seq, ($realtime - x.t_sent) / 1000.0));
          end
          h.mode[c] = 0;
          if (!tm_dual[q]) begin
            irq_expect(IRQ_UNDERRUN, $realtime + 2000.0);
            chs_may[q][c] |= 16'h0100;
            chs_must[q][c] |= 16'h0100;
          end else begin
            irq_may |= IRQ_UNDERRUN;
            chs_may[q][c] |= 16'h0100;
          end
          return;
        end
        k2 = add_find(q, h, c, d, j1, 0);
        if (k2 >= 0) begin
          add_skip(q, h, c, k2);
          h.ptr[c] = k2;
          h.idx[c] = 1;
          h.fresh[c] = 1;
          h.pre[c][0] = d;
          return;
        end
        if (debug) begin
          string m = "";
          for (int i = (k > 3 ? k - 3 : 0); i < n && i < k + 6; i++)
            m = {m, $sformatf(" [%0d seq %0d fill %0b opt %0b first %02h sent %0.2f]", i, ch.cells[i].seq, ch.cells[i].fill,
                             ch.cells[i].optional, add_payload(ch.cells[i].cid, ch.cells[i].seq, 0), ch.cells[i].t_sent / 1000.0)};
          note($sformatf("debug channel %0d ptr %0d:%s", c, k, m));
          for (int i = 0; i < n; i++)
            for (int b = 0; b < 48; b++)
              if (!ch.cells[i].fill && add_payload(ch.cells[i].cid, ch.cells[i].seq, b) == d)
                note($sformatf("debug   byte %02h is cell %0d seq %0d index %0d", d, i, ch.cells[i].seq, b));
        end
        herr(q, h, $sformatf("add channel %0d byte %02h (J1 %0b) where cell seq %0d starts", c, d, j1,
                             cell_seq(q, c, k)));
        h.mode[c] = 2;
        h.sync_n[c] = 0;
        return;
      end
      begin
        AddCell x = ch.cells[h.ptr[c]];
        logic [7:0] e = x.fill ? 8'hFF : add_payload(x.cid, x.seq, h.idx[c]);
        bit ej = !x.fill && x.j1 == h.idx[c];
        // a cell taken on one matching byte, at a start or a cell boundary, may be a later permitted one
        if ((d != e || j1 != ej) && h.fresh[c] && h.idx[c] < 8) begin
          for (int k = h.ptr[c] + 1; k < n; k++) begin
            AddCell y = ch.cells[k];
            bit m;
            if (!add_skippable(q, h, c, k - 1)) break;
            if (y.fill) continue;
            m = d == add_payload(y.cid, y.seq, h.idx[c]) && j1 == (y.j1 == h.idx[c]);
            for (int b = 0; b < h.idx[c] && m; b++)
              if (add_payload(y.cid, y.seq, b) != h.pre[c][b] || (y.j1 == b) != (x.j1 == b)) m = 0;
            if (m) begin
              if (debug) note($sformatf("debug %s add channel %0d byte %0d moves the cell from seq %0d to seq %0d", q ? "East" : "West", c,
                                        h.idx[c], x.seq, y.seq));
              add_skip(q, h, c, k);
              h.ptr[c] = k;
              x = y;
              e = d;
              ej = j1;
              break;
            end
          end
        end
        if (h.fresh[c] && h.idx[c] < 8) h.pre[c][h.idx[c]] = d;
        if (h.idx[c] >= 8) h.fresh[c] = 0;
        if (d != e || j1 != ej) begin
          if (debug)
            for (int i = 0; i < n; i++)
              for (int b = 0; b < 48; b++)
                if (!ch.cells[i].fill && add_payload(ch.cells[i].cid, ch.cells[i].seq, b) == d)
                  note($sformatf("debug   byte %02h is cell %0d seq %0d index %0d (current cell %0d)", d, i, ch.cells[i].seq, b, h.ptr[c]));
          herr(q, h, $sformatf("add channel %0d cell seq %0d byte %0d is %02h J1 %0b, expected %02h J1 %0b", c,
                               x.seq, h.idx[c], d, j1, e, ej));
          h.mode[c] = 2;
          h.sync_n[c] = 0;
          h.settle[c] = 0;
          return;
        end
        h.idx[c]++;
        if (h.settle[c] && h.idx[c] >= 8) add_start_check(q, h, c);
      end
    endfunction

    function void just_eval(int q, TxHyp h, int ts, int c);
      int j = h.just[ts];
      int fr = tm_frame[q];
      bit ok_ts = fr - h.last_just_ts[ts] >= 4;
      bit ok_ch = fr - h.last_just_ch[c] >= 4;
      int lo, hi;
      fill_bounds(q, h, c, lo, hi);
      if (j != 0) begin
        if (!ok_ts) herr(q, h, $sformatf("timeslot %0d justifies %0d frames after its previous justification", ts, fr - h.last_just_ts[ts]));
        if (j == 1 && hi < m_fill_high[q])
          herr(q, h, $sformatf("timeslot %0d negative justification with at most %0d cells held (FILL_HIGH %0d)", ts, hi, m_fill_high[q]));
        if (j == 2 && lo > m_fill_low[q])
          herr(q, h, $sformatf("timeslot %0d positive justification with at least %0d cells held (FILL_LOW %0d)", ts, lo, m_fill_low[q]));
        h.last_just_ts[ts] = fr;
        h.last_just_ch[c] = fr;
        just_seen[j - 1]++;
        if (debug) note($sformatf("debug %s timeslot %0d %s justification, fill %0d..%0d", q ? "East" : "West", ts, j == 1 ? "negative" : "positive", lo, hi));
      end else if (ok_ts && ok_ch && fr >= tm_just_from[q]) begin
        if (lo >= m_fill_high[q])
          herr(q, h, $sformatf("timeslot %0d no negative justification with at least %0d cells held (FILL_HIGH %0d)", ts, lo, m_fill_high[q]));
        if (hi <= m_fill_low[q])
          herr(q, h, $sformatf("timeslot %0d no positive justification with at most %0d cells held (FILL_LOW %0d)", ts, hi, m_fill_low[q]));
      end
    endfunction

    function void check_ais(int q, TxHyp h, int pos, logic [7:0] d, logic spe, logic c1j1);
      int row = pos / 1080;
      int col = (pos % 1080) / 12;
      ais_checked++;
      if (row == 3 && col < 3) begin
        if (d != 8'hFF || spe || c1j1) herr(q, h, $sformatf("AIS pointer byte at %0d is %02h spe %0b c1j1 %0b", pos, d, spe, c1j1));
      end else if (col >= 3) begin
        if (d != 8'hFF || !spe || c1j1) herr(q, h, $sformatf("AIS byte at %0d (timeslot %0d) is %02h spe %0b c1j1 %0b", pos, (pos % 1080) % 12, d, spe, c1j1));
      end else begin
        if (spe || c1j1 != (pos == 24) || d != 8'h00)
          herr(q, h, $sformatf("overhead byte at %0d of an AIS timeslot is %02h spe %0b c1j1 %0b", pos, d, spe, c1j1));
      end
    endfunction

    function bit pass_match(int q, int pos, logic [7:0] d, logic spe, logic c1j1, output int lat);
      int p = 1 - q;
      lat = int'(line_edges[q] - rx_stamp[p][pos]);
      return d == rx_d[p][pos] && {c1j1, spe} == rx_f[p][pos];
    endfunction

    function bit ais_match(int pos, logic [7:0] d, logic spe, logic c1j1);
      int row = pos / 1080;
      int col = (pos % 1080) / 12;
      if (row == 3 && col < 3) return d == 8'hFF && !spe && !c1j1;
      if (col >= 3) return d == 8'hFF && spe && !c1j1;
      return !spe && (c1j1 == (pos == 24));
    endfunction

    function void check_pass(int q, TxHyp h, int pos, logic [7:0] d, logic spe, logic c1j1);
      int lat;
      int p = 1 - q;
      pass_checked++;
      if (!pass_match(q, pos, d, spe, c1j1, lat)) begin
        herr(q, h, $sformatf("pass byte at %0d (row %0d timeslot %0d) is %02h spe %0b c1j1 %0b, received %02h spe %0b c1j1 %0b",
                             pos, pos / 1080, (pos % 1080) % 12, d, spe, c1j1, rx_d[p][pos], rx_f[p][pos][0], rx_f[p][pos][1]));
        return;
      end
      if (lat < 1 || (lat > 13 && !tm_probe[q])) begin
        herr(q, h, $sformatf("pass byte at %0d left %0d line cycles after it was received, at most 13 allowed", pos, lat));
        return;
      end
      pass_port[q]++;
      if (real'(lat) > lat_seen[q]) lat_seen[q] = lat;
      if ($realtime >= t_steady && real'(lat) > lat_max) lat_max = lat;
    endfunction

    function void tx_check(int q, TxHyp h, int bank, logic [7:0] d, logic spe, logic c1j1);
      int pos = tm_pos[q];
      int row = pos / 1080;
      int b = pos % 1080;
      int ts = b % 12;
      int col = b / 12;
      int p = 1 - q;
      logic [4:0] tx = m_txmap[bank][q][ts];
      if (tx[4:3] == 2'd0) begin
        logic [4:0] rxm = m_rxmap[bank][p][ts];
        logic [7:0] sq = m_sq[bank][q][ts];
        logic [15:0] iso = m_iso[bank][q];
        bit forced = rxm[4:3] == 2'd1 || iso[sq[7:4]] || iso[sq[3:0]];
        int mode = tm_mode[q];
        if (forced) check_ais(q, h, pos, d, spe, c1j1);
        else if (mode == 0) check_ais(q, h, pos, d, spe, c1j1);
        else if (mode == 1) check_pass(q, h, pos, d, spe, c1j1);
        else if (mode == 3) begin
          // paused stream: bytes pass as received up to the first missing one, then AIS to the frame end
          int lat;
          if (!h.pause_ais && pass_match(q, pos, d, spe, c1j1, lat) && lat >= 1 && lat <= 13) check_pass(q, h, pos, d, spe, c1j1);
          else begin
            if (!h.pause_ais && $realtime < tm_pause_from[q])
              herr(q, h, $sformatf("pass timeslot %0d turns to AIS at %0d before the %s receive stream paused", ts, pos,
                                   p ? "East" : "West"));
            h.pause_ais = 1;
            check_ais(q, h, pos, d, spe, c1j1);
          end
        end else begin
          if (h.pass_state < 0) begin
            int lat;
            bit pm = pass_match(q, pos, d, spe, c1j1, lat) && lat >= 1 && lat <= 13;
            bit am = ais_match(pos, d, spe, c1j1) && (d == 8'h00 || d == 8'hFF || col >= 3 || row == 3);
            if (pm && !am) h.pass_state = 1;
            else if (am && !pm) h.pass_state = 0;
          end
          if (h.pass_state == 1) check_pass(q, h, pos, d, spe, c1j1);
          else check_ais(q, h, pos, d, spe, c1j1);
        end
      end else if (tx[4:3] == 2'd1) begin
        int c = tx[2:0];
        if (c >= CHANNELS) begin
          herr(q, h, $sformatf("bench: add channel number %0d not built", c));
          return;
        end
        if (col < 3) begin
          if (row == 3 && col == 2) begin
            if (spe) begin
              h.just[ts] = 1;
              add_play(q, h, c, d, c1j1);
            end else if (d != 0 || c1j1) herr(q, h, $sformatf("H3 of add timeslot %0d is %02h c1j1 %0b", ts, d, c1j1));
          end else if (d != 0 || spe || c1j1 != (pos == 24))
            herr(q, h, $sformatf("overhead byte at %0d of add timeslot %0d is %02h spe %0b c1j1 %0b", pos, ts, d, spe, c1j1));
        end else if (row == 3 && col == 3) begin
          if (!spe) begin
            if (d != 0 || c1j1) herr(q, h, $sformatf("positive justification byte of timeslot %0d is %02h c1j1 %0b", ts, d, c1j1));
            if (h.just[ts] == 1) herr(q, h, $sformatf("timeslot %0d justifies both ways in one frame", ts));
            h.just[ts] = 2;
          end else add_play(q, h, c, d, c1j1);
          just_eval(q, h, ts, c);
        end else if (!spe) herr(q, h, $sformatf("spe low at %0d in add timeslot %0d", pos, ts));
        else add_play(q, h, c, d, c1j1);
      end else check_ais(q, h, pos, d, spe, c1j1);
    endfunction

    // A frame checked against both banks is settled by the one that it matches; at
    // the end of a run this is done on the part of the frame seen so far.
    function void dual_resolve(int q);
      int p = 1 - q;
      if (tm_dual[q]) begin
        TxHyp h0 = tm_h[q][0], h1 = tm_h[q][1];
        int pick;
        if (h0.errors == 0 && h1.errors > 0) pick = 0;
        else if (h1.errors == 0 && h0.errors > 0) pick = 1;
        else if (h0.errors == 0) begin
          Swap s = swap_current(p);
          pick = 0;
          if (s != null) pick = (tm_ref_t[q] - s.arm_lo > s.arm_hi - tm_ref_t[q]) ? 1 : 0;
          note($sformatf("%s transmit frame %0d: old and new banks look alike, taking the %s one", q ? "East" : "West",
                         tm_frame[q], pick ? "new" : "old"));
        end else begin
          pick = h1.errors < h0.errors ? 1 : 0;
          fail($sformatf("%s transmit frame %0d matches neither the old nor the new bank (a mixed frame or wrong contents):",
                         q ? "East" : "West", tm_frame[q]));
          foreach (tm_h[q][pick].msgs[i]) fail(tm_h[q][pick].msgs[i]);
        end
        foreach (tm_h[q][pick].notes[i]) note(tm_h[q][pick].notes[i]);
        takeovers_checked += tm_h[q][pick].taken;
        tm_h[q][pick].notes.delete();
        tm_h[q][0] = tm_h[q][pick];
        tm_h[q][1] = null;
        tm_dual[q] = 0;
        if (pick == 1) flip_dir(p, tm_ref_t[q]);
      end
    endfunction

    // Count the add cells played out in full so far.
    function void played_flush(int q);
      TxHyp h = tm_h[q][0];
      if (tm_dual[q] || h == null) return;
      foreach (h.done_cells[i]) begin
        int v = h.done_cells[i];
        played_seq[v & 32'h00FFFFFF] = 1;
        played_on[v] = 1;
        played_cells[(v >> 28) & 1][(v >> 24) & 7]++;
      end
      h.done_cells.delete();
    endfunction

    function void tx_frame_end(int q);
      int p = 1 - q;
      dual_resolve(q);
      played_flush(q);
      if (tm_ref_fid[q] >= 0 && tm_ref_fid[q] < drv_fid[p]) drop_build(p, tm_ref_fid[q], bank_dir[p]);
      tm_frames[q]++;
    endfunction

    function void tx_frame_start(int q);
      int p = 1 - q;
      real now = $realtime;
      int fid = -1;
      real tr = -1.0;
      Swap s;
      int fl = 0;
      for (int k = c1_t[p].size() - 1; k >= 0; k--)
        if (c1_t[p][k] <= now && c1_t[p][k] >= now - 16.0 * 12.86 - 1.0) begin
          fid = c1_fid[p][k];
          tr = c1_t[p][k];
          break;
        end
      tm_aligned[q] = fid >= 0;
      tm_ref_fid[q] = fid;
      tm_ref_t[q] = fid >= 0 ? tr : now - 200.0;
      tm_frame[q]++;
      tm_mode[q] = fid >= 0 ? rx_validity(p, tr) : 0;
      if (fid < 0 && c1_t[p].size() > 0 && now - c1_t[p][c1_t[p].size() - 1] < FRAME_NS / 2.0 &&
          rx_validity(p, c1_t[p][c1_t[p].size() - 1]) == 1 && tm_seen_c1[q] && !tm_in_dist[q])
        fail($sformatf("%s transmit C1 at %0.3f us does not follow the %s receive C1 at %0.3f us", q ? "East" : "West",
                       now / 1000.0, p ? "East" : "West", c1_t[p][c1_t[p].size() - 1] / 1000.0));
      if (tm_force_ais[q] > 0) begin
        tm_force_ais[q]--;
        if (tm_mode[q] != 0) tm_mode[q] = 0;
      end else if (tm_either[q] > 0) begin
        tm_either[q]--;
        if (tm_mode[q] == 1) tm_mode[q] = 2;
      end
      if (tm_mode[q] != 0 && now >= tm_pause_t[q]) begin
        tm_mode[q] = 3;
        tm_pause_from[q] = tm_pause_t[q];
      end
      s = swap_current(p);
      if (s != null) if (s.started && s.arm_known && !s.cancelled) begin
        if (s.arm_hi < tm_ref_t[q]) fl = 1;
        else if (s.arm_lo > tm_ref_t[q] + LOOKUP_NS) fl = 0;
        else fl = 2;
      end
      if (fl == 1) flip_dir(p, tm_ref_t[q]);
      if (debug) note($sformatf("debug %s transmit C1, aligned %0b (receive C1 %0.3f us), pass mode %0d, flip %0d, previous length %0d",
                                q ? "East" : "West", tm_aligned[q], tr / 1000.0, tm_mode[q], fl, tm_len[q]));
      if (tm_h[q][0] == null) begin
        tm_h[q][0] = new;
        for (int ts = 0; ts < 12; ts++) tm_h[q][0].last_just_ts[ts] = -100;
        for (int c = 0; c < 6; c++) begin
          tm_h[q][0].last_just_ch[c] = -100;
          tm_h[q][0].take_from[c] = -1;
        end
      end
      tm_bank[q][0] = bank_dir[p];
      tm_dual[q] = fl == 2;
      play_update(q, tm_h[q][0], bank_dir[p]);
      if (fl == 2) begin
        tm_h[q][1] = tm_h[q][0].copy();
        tm_bank[q][1] = 1 - bank_dir[p];
        play_update(q, tm_h[q][1], 1 - bank_dir[p]);
      end
      tm_seen_c1[q] = 1;
    endfunction

    function void tx_boundary(int q);
      bit realign;
      bit was_dist = tm_in_dist[q];
      int was_mode = tm_mode[q];
      int len = tm_len[q];
      tm_c1_hist[q].push_back($realtime);
      tm_c1_lat[q] = int'(line_edges[q] - rx_stamp[1 - q][24]);
      if (tm_c1_hist[q].size() > 16) void'(tm_c1_hist[q].pop_front());
      if (tm_pos[q] >= 0 && tm_on[q]) tx_frame_end(q);
      tx_frame_start(q);
      // only the frame that ends where a returned stream is taken up may be of any length
      // A frame that starts during a pause is still alone (mode 3), even when its C1 falls
      // just after a receive C1, so it must not use up the one realignment.
      realign = tm_alone[q] && tm_mode[q] != 0 && tm_mode[q] != 3 && (was_mode == 0 || was_mode == 3);
      if (tm_pos[q] >= 0 && tm_on[q] && len != FRAME_BYTES && !was_dist && !tm_len_free[q] && !realign)
        fail($sformatf("%s transmit frame %0d is %0d bytes long, expected 9720", q ? "East" : "West", tm_frame[q] - 1, len));
      tm_len_free[q] = 0;
      if (realign) tm_alone[q] = 0;
      if (was_dist || !tm_on[q]) begin
        if (tm_slip[q] == 3) slip_end(q);
        else if (tm_slip[q] == 1 && was_dist) tm_slip[q] = 0;
      end
      if (was_dist && (tm_dist_more[q] > 0 || $realtime < tm_dist_until[q])) begin
        if (tm_dist_more[q] > 0) tm_dist_more[q]--;
        tm_dist_t[q] = $realtime;
      end else if (was_dist) begin
        tm_in_dist[q] = 0;
        tm_dist_t[q] = 1.0e18;
        // a channel may also have started to play while the port was not followed
        for (int c = 0; c < 6; c++)
          if (tm_h[q][0].mode[c] != 2) begin
            tm_h[q][0].mode[c] = 2;
            tm_h[q][0].sync_n[c] = 0;
            tm_h[q][0].sync_tries[c] = 0;
          end
        if (tm_dist_slip[q]) begin
          tm_mode[q] = 0;
          tm_dist_slip[q] = 0;
        end
      end
      if (!tm_on[q]) begin
        tm_just_from[q] = tm_frame[q] + 4;
        if (tm_in_dist[q]) begin
          tm_in_dist[q] = 0;
          tm_dist_t[q] = 1.0e18;
          if (tm_dist_slip[q]) tm_mode[q] = 0;
          tm_dist_slip[q] = 0;
        end
      end
      tm_on[q] = 1;
      tm_pos[q] = 24;
      tm_len[q] = 1;
    endfunction

    // Stop checking a transmit port from time t to its next C1; with slip set the
    // next whole frame must carry AIS in every pass timeslot.
    function void tx_disturb(int q, real t, bit slip);
      if (t < tm_dist_t[q]) tm_dist_t[q] = t;
      tm_dist_slip[q] = slip;
    endfunction

    // The opposite receive stream pauses at t: the frame under way turns to AIS from
    // the first missing byte, and the transmit frame may realign once when it returns.
    function void tx_pause(int q, real t);
      tm_pause_t[q] = t;
      tm_alone[q] = 1;
      if (tm_on[q] && tm_mode[q] != 0) begin
        tm_pause_from[q] = t;
        for (int i = 0; i < 2; i++)
          if (tm_h[q][i] != null) tm_h[q][i].pause_ais = tm_mode[q] == 2 && tm_h[q][i].pass_state == 0;
        tm_mode[q] = 3;
      end
    endfunction

    function void tx_resume(int q);
      tm_pause_t[q] = 1.0e18;
    endfunction

    // The transmit FIFO of port q must slip between t and dead. Up to the slip the port
    // carries its stream, the first byte that departs from it is a refill zero, and the
    // next whole frame carries AIS in every pass timeslot.
    function void tx_slip(int q, real t, real dead);
      tm_slip[q] = 1;
      tm_slip_t[q] = t;
      tm_slip_dead[q] = dead;
      tm_slip_zeros[q] = 0;
      tm_slip_bad[q] = 0;
      tm_slip_tail[q] = 1;
      for (int ts = 0; ts < 12; ts++)
        if (m_txmap[bank_dir[1 - q]][q][ts][4:3] == 2'd1) tm_slip_tail[q] = 0;
    endfunction

    function void slip_tail(int q, logic [7:0] d, logic spe, logic c1j1);
      bit zero = d === 8'h00 && spe === 1'b0 && c1j1 === 1'b0;
      tm_slip_run[q].push_back({d, spe, c1j1});
      if (zero && !tm_slip_zdone[q]) tm_slip_zeros[q]++;
      else tm_slip_zdone[q] = 1;
      if ($realtime > tm_slip_at[q] + FRAME_NS + 2000.0 && !tm_slip_bad[q]) begin
        fail($sformatf("%s transmit port: no C1 within a frame after its FIFO slipped", q ? "East" : "West"));
        tm_slip_bad[q] = 1;
      end
      if (tm_slip_tail[q] && !zero && !(d === 8'hFF && c1j1 === 1'b0) && !tm_slip_bad[q]) begin
        fail($sformatf("%s transmit port: byte %02h spe %0b c1j1 %0b after its FIFO slipped, expected zeros or AIS up to the next C1",
                       q ? "East" : "West", d, spe, c1j1));
        tm_slip_bad[q] = 1;
      end
    endfunction

    function bit ais_exact(int pos, logic [9:0] b);
      int col = (pos % 1080) / 12;
      if (pos / 1080 == 3 && col < 3) return b === {8'hFF, 2'b00};
      if (col >= 3) return b === {8'hFF, 2'b10};
      return b === {8'h00, 1'b0, pos == 24};
    endfunction

    // Nothing is lost once the FIFO has refilled, so the bytes are placed by counting
    // back from the C1 that ends the run. The refill zeros are those ahead of the AIS
    // bytes that fit their places, and a zero in overhead counts as AIS. The FIFO can
    // slip again within the run, and only the last refill can be placed.
    function int refill_zeros(int q, output int earlier);
      int n = tm_slip_run[q].size();
      int z = n;
      int a;
      while (z > 0 && ais_exact((24 - (n - z + 1) + FRAME_BYTES) % FRAME_BYTES, tm_slip_run[q][z - 1])) z--;
      a = z;
      while (a > 0 && tm_slip_run[q][a - 1] === 10'd0) a--;
      if (z > 0 && a == z)
        fail($sformatf("%s transmit port: byte %0d after its FIFO slipped is %03h, neither a refill zero nor the AIS byte of its place",
                       q ? "East" : "West", z - 1, tm_slip_run[q][z - 1]));
      earlier = a;
      return z - a;
    endfunction

    function void slip_end(int q);
      string tail = "unchecked bytes";
      if (tm_slip_tail[q]) begin
        int earlier;
        int z = refill_zeros(q, earlier);
        tail = earlier > 0 ? $sformatf("AIS (a later refill of %0d zeros from byte %0d)", z, earlier)
                           : $sformatf("AIS (%0d refill zeros)", z);
        if (z > REFILL_ZEROS)
          fail($sformatf("%s transmit port sent %0d zero bytes while its FIFO refilled, at most %0d allowed", q ? "East" : "West",
                         z, REFILL_ZEROS));
      end
      note($sformatf("%s transmit FIFO slipped: %0d zero bytes, then %s up to the C1", q ? "East" : "West",
                     tm_slip_zeros[q], tail));
      tm_slips[q]++;
      tm_slip[q] = 0;
    endfunction

    function void tx_sample(int q, logic [7:0] d, logic spe, logic c1j1);
      real now = $realtime;
      if (d === 8'h00 && spe === 1'b0 && c1j1 === 1'b0) begin
        if (tm_zrun[q] == 0) tm_zrun_t0[q] = now;
        tm_zrun[q]++;
        if (tm_zrun[q] > tm_zrun_max[q] && now >= tm_zero_lo[q] && now <= tm_zero_hi[q]) begin
          tm_zrun_max[q] = tm_zrun[q];
          tm_zrun_a[q] = tm_zrun_t0[q];
          tm_zrun_b[q] = now;
        end
      end else tm_zrun[q] = 0;
      if (c1j1 === 1'b1 && spe === 1'b0) begin
        tx_boundary(q);
      end else if (tm_pos[q] >= 0) begin
        tm_pos[q] = tm_pos[q] + 1 == FRAME_BYTES ? 0 : tm_pos[q] + 1;
        tm_len[q]++;
        if (tm_len[q] > FRAME_BYTES + 4 && !(tm_in_dist[q] && tm_len[q] < FRAME_BYTES + 400)) begin
          if (!tm_in_dist[q] && now < tm_dist_t[q])
            fail($sformatf("%s transmit port: no C1 for %0d bytes", q ? "East" : "West", tm_len[q]));
          tm_pos[q] = -1;
          tm_on[q] = 0;
          tm_dual[q] = 0;
          return;
        end
      end
      if (cap_ts[q] >= 0 && tm_pos[q] >= 0 && tm_pos[q] % 12 == cap_ts[q] && spe === 1'b1) begin
        cap_d[q].push_back(d);
        cap_t[q].push_back(now);
      end
      if (tm_slip[q] == 3) begin
        slip_tail(q, d, spe, c1j1);
        return;
      end
      if (tm_pos[q] < 0 || !tm_on[q] || tm_in_dist[q]) return;
      if (now >= tm_dist_t[q]) begin
        tm_in_dist[q] = 1;
        return;
      end
      if (^{d, spe, c1j1} === 1'bx) begin
        fail($sformatf("%s transmit pins undefined", q ? "East" : "West"));
        return;
      end
      if (tm_slip[q] == 1 && now > tm_slip_dead[q]) begin
        fail($sformatf("%s transmit FIFO did not slip by %0.3f us", q ? "East" : "West", tm_slip_dead[q] / 1000.0));
        // a late slip may still put the next frame to AIS
        tm_slip[q] = 0;
        tm_in_dist[q] = 1;
        tm_dist_t[q] = now;
        tm_either[q] = 1;
        return;
      end
      if (tm_slip[q] == 1 && now >= tm_slip_t[q]) begin
        bit bad;
        tm_probe[q] = 1;
        tm_probe_bad[q] = 0;
        tx_check(q, tm_h[q][0], tm_bank[q][0], d, spe, c1j1);
        bad = tm_probe_bad[q];
        if (tm_dual[q]) begin
          tm_probe_bad[q] = 0;
          tx_check(q, tm_h[q][1], tm_bank[q][1], d, spe, c1j1);
          bad = bad && tm_probe_bad[q];
        end
        tm_probe[q] = 0;
        if (bad) begin
          if (d !== 8'h00 || spe !== 1'b0 || c1j1 !== 1'b0)
            fail($sformatf("%s transmit frame %0d: first byte that departs from the stream at %0d is %02h spe %0b c1j1 %0b, expected a zero while the FIFO refills (%s)",
                           q ? "East" : "West", tm_frame[q], tm_pos[q], d, spe, c1j1, tm_probe_msg[q]));
          tm_slip[q] = 3;
          tm_slip_zeros[q] = 0;
          tm_slip_zdone[q] = 0;
          tm_slip_run[q].delete();
          tm_slip_at[q] = now;
          slip_tail(q, d, spe, c1j1);
          tm_in_dist[q] = 1;
          tm_dist_slip[q] = 1;
          tm_dist_t[q] = now;
        end
        return;
      end
      tx_check(q, tm_h[q][0], tm_bank[q][0], d, spe, c1j1);
      if (tm_dual[q]) tx_check(q, tm_h[q][1], tm_bank[q][1], d, spe, c1j1);
    endfunction


  endclass

endpackage

module inchworm_tb;
  import inchworm_tb_pkg::*;

  // PINS
  logic       core_clk = 0, fab_in_clk = 0;
  logic       rst_n = 0, test_mode = 0, scan_en = 0, w_sf = 0, e_sf = 0;
  logic [7:0] fab_in_data = 0;
  logic       fab_in_soc = 0;
  logic       rx_clk [2];
  logic [7:0] drv_d [2];
  logic       drv_spe [2], drv_c1j1 [2];
  wire        w_rx_clk = rx_clk[0], e_rx_clk = rx_clk[1];
  wire  [7:0] w_rx_data = drv_d[0], e_rx_data = drv_d[1];
  wire        w_rx_spe = drv_spe[0], e_rx_spe = drv_spe[1];
  wire        w_rx_c1j1 = drv_c1j1[0], e_rx_c1j1 = drv_c1j1[1];
  wire        w_tx_clk, e_tx_clk, fab_out_clk, fab_in_ready, fab_out_soc, irq;
  wire  [7:0] w_tx_data, e_tx_data, fab_out_data;
  wire        w_tx_spe, w_tx_c1j1, e_tx_spe, e_tx_c1j1;

  inchworm dut (
    .w_rx_clk(w_rx_clk), .w_rx_data(w_rx_data), .w_rx_spe(w_rx_spe), .w_rx_c1j1(w_rx_c1j1),
    .w_tx_clk(w_tx_clk), .w_tx_data(w_tx_data), .w_tx_spe(w_tx_spe), .w_tx_c1j1(w_tx_c1j1),
    .e_rx_clk(e_rx_clk), .e_rx_data(e_rx_data), .e_rx_spe(e_rx_spe), .e_rx_c1j1(e_rx_c1j1),
    .e_tx_clk(e_tx_clk), .e_tx_data(e_tx_data), .e_tx_spe(e_tx_spe), .e_tx_c1j1(e_tx_c1j1),
    .fab_in_clk(fab_in_clk), .fab_in_data(fab_in_data), .fab_in_soc(fab_in_soc),
    .fab_in_ready(fab_in_ready), .fab_out_clk(fab_out_clk), .fab_out_data(fab_out_data),
    .fab_out_soc(fab_out_soc), .core_clk(core_clk), .rst_n(rst_n), .test_mode(test_mode),
    .scan_en(scan_en), .w_sf(w_sf), .e_sf(e_sf), .irq(irq)
  );

  Bench tb = new;
  bit   started = 0;
  bit   judging = 0;
  real  core_half = 4.2553;
  real  line_start_ns [2];
  bit   line_run [2];
  real  line_stall_ns [2];
  int   line_fast [2];

  // CLOCKS
  initial begin
    wait (started);
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    wait (started);
    forever begin
      #(FAB_HALF) fab_in_clk = 1;
      #(FAB_HALF) fab_in_clk = 0;
    end
  end

  // A receive clock can be started at a phase, stopped, stalled for a while or
  // run 10 % fast for some cycles; the framer drives on the falling edge.
  for (genvar p = 0; p < 2; p++) begin : g_line
    task automatic drive();
      tb.rx_drive(p);
      drv_d[p] = tb.drv_d[p];
      drv_spe[p] = tb.drv_spe[p];
      drv_c1j1[p] = tb.drv_c1j1[p];
    endtask

    initial begin
      rx_clk[p] = 0;
      drv_d[p] = 0;
      drv_spe[p] = 0;
      drv_c1j1[p] = 0;
      wait (started);
      drive();
      #(line_start_ns[p]);
      forever begin
        if (!line_run[p]) wait (line_run[p]);
        if (line_stall_ns[p] > 0.0) begin
          #(line_stall_ns[p]);
          line_stall_ns[p] = 0.0;
        end
        rx_clk[p] = 1;
        tb.line_edge(p);
        if (line_fast[p] > 0) begin
          line_fast[p]--;
          #(LINE_HALF * 0.9);
          rx_clk[p] = 0;
          drive();
          #(LINE_HALF * 0.9);
        end else begin
          #(LINE_HALF);
          rx_clk[p] = 0;
          drive();
          #(LINE_HALF);
        end
      end
    end
  end

  // MONITORS
  always @(negedge fab_in_clk)
    if (started) begin
      tb.host_step(fab_in_ready);
      fab_in_data <= tb.host_d;
      fab_in_soc <= tb.host_soc;
    end

  // Outputs are judged only once the reset has acted.
  always @(negedge fab_out_clk) if (judging) tb.eg_step(fab_out_data, fab_out_soc, fab_in_ready);
  always @(negedge w_tx_clk) if (judging) tb.tx_sample(0, w_tx_data, w_tx_spe, w_tx_c1j1);
  always @(negedge e_tx_clk) if (judging) tb.tx_sample(1, e_tx_data, e_tx_spe, e_tx_c1j1);

  // Transmit SPE bytes, and those of them that are AIS
  bit  tx_count [2] = '{0, 0};
  int  tx_spe [2] = '{0, 0}, tx_ais [2] = '{0, 0};

  always @(negedge w_tx_clk)
    if (tx_count[0] && w_tx_spe === 1'b1) begin
      tx_spe[0]++;
      if (w_tx_data === 8'hFF) tx_ais[0]++;
    end

  always @(negedge e_tx_clk)
    if (tx_count[1] && e_tx_spe === 1'b1) begin
      tx_spe[1]++;
      if (e_tx_data === 8'hFF) tx_ais[1]++;
    end

  // TEST HELPERS
  real watchdog_ns = 2.0e6;
  bit  bg_reads = 0;
  int  bg_count = 0;

  task automatic wait_ns(real t);
    #(t);
  endtask

  task automatic wait_c1(int p, int n = 1);
    int c0 = tb.c1_count[p];
    while (tb.c1_count[p] < c0 + n) @(posedge core_clk);
  endtask

  // Wait for the n-th receive C1 of port p counted from the count c0.
  task automatic wait_c1_from(int p, int c0, int n);
    while (tb.c1_count[p] < c0 + n) @(posedge core_clk);
  endtask

  function automatic real last_c1(int p);
    return tb.c1_t[p][tb.c1_t[p].size() - 1];
  endfunction

  // Wait until t ns before the next receive C1 of port p.
  task automatic before_c1(int p, real t);
    real when = last_c1(p) + FRAME_NS - t;
    if (when < $realtime) when += FRAME_NS;
    #(when - $realtime);
  endtask

  task automatic wait_req(Req r);
    while (!r.answered) @(posedge fab_in_clk);
  endtask

  task automatic wait_out(int limit);
    while (tb.outstanding() >= limit) @(posedge fab_in_clk);
  endtask

  task automatic wait_all();
    while (tb.outstanding() > 0) @(posedge fab_in_clk);
  endtask

  task automatic req(int op, int addr, int data, output Req r);
    wait_out(tb.host_max_out);
    r = tb.cfg_req(op, addr, data);
  endtask

  task automatic wr(int addr, int data);
    Req r;
    req(OP_WRITE, addr, data, r);
  endtask

  task automatic rd(int addr);
    Req r;
    req(OP_READ, addr, 0, r);
  endtask

  task automatic wr_want(int addr, int data, int st);
    Req r;
    req(OP_WRITE, addr, data, r);
    r.want_status = st;
  endtask

  task automatic rd_want(int addr, int st);
    Req r;
    req(OP_READ, addr, 0, r);
    r.want_status = st;
  endtask

  task automatic cmd_want(int op, int addr, int data, int st, output Req r);
    req(op, addr, data, r);
    r.want_status = st;
  endtask

  task automatic rd_wait(int addr, output int v);
    Req r;
    req(OP_READ, addr, 0, r);
    wait_req(r);
    v = r.got_data;
  endtask

  // Map entry address: page 1 standby, 2 West-fail, 3 East-fail; kind 0 receive, 1 transmit, 2 squelch.
  function automatic int map_addr(int page, int kind, int port, int ts);
    return (page << 8) | (kind * 32 + port * 16 + ts);
  endfunction

  // Rings full: timeslots 0-5 dropped and added, 6-11 pass through; set 1 rotates the channels.
  task automatic cfg_ring(int set, int page = 1, bit conn = 1);
    for (int p = 0; p < 2; p++) begin
      for (int ts = 0; ts < 6; ts++) begin
        wr(map_addr(page, 0, p, ts), 8 + (ts + set) % 6);
        wr(map_addr(page, 1, p, ts), 8 + (ts + set) % 6);
      end
      // set B also sends AIS in timeslot 11, so that each direction shows which set it uses
      if (set == 1) wr(map_addr(page, 1, p, 11), 16);
      if (page == 1 && conn)
        for (int c = 0; c < 6; c++) wr(16'h1000 + 256 * p + 16'h40 + 16 * p + c, 16'h0800 | (c << 8));
    end
  endtask

  task automatic cfg_owners();
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 6; c++) wr(16'h3000 + 256 * p + c, 16'h8000 | (16'h40 + 16 * p + c));
  endtask

  task automatic cfg_drops(bit on);
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 6; c++) wr(16'h2000 + 256 * p + c, on ? 16'h8000 | (16'h10 + 16 * p + c) : 0);
  endtask

  task automatic start_traffic(int burst, bit west_only = 0);
    for (int p = 0; p < (west_only ? 1 : 2); p++)
      for (int c = 0; c < 6; c++) void'(tb.conn_add(16'h40 + 16 * p + c, (c * 97 + p * 300 + 11) % 783, burst));
  endtask

  task automatic swap_cmd(output Req rs);
    Req rv;
    req(OP_VALIDATE, 0, 0, rv);
    req(OP_SWAP, 0, 0, rs);
    wait_req(rs);
  endtask

  task automatic swap_cmd_at_c1(output Req rs);
    Req rv;
    req(OP_VALIDATE, 0, 0, rv);
    wait_req(rv);
    before_c1(0, 700.0);
    tb.host_add_first = 0;
    req(OP_SWAP, 0, 0, rs);
    wait_req(rs);
    tb.host_add_first = 1;
  endtask

  task automatic wait_swaps_done();
    while (tb.swap_busy_now()) @(posedge fab_in_clk);
  endtask

  // Set A goes into service at the first transmit C1 after the tables are written,
  // shortly before the received streams are taken up at their second C1. Set B and
  // the drop channels are written next, and then the add traffic starts: the fabric
  // has room for few requests once twelve add channels are fed.
  task automatic bringup(bit set_b = 1, bit drops = 1, int traffic = 2, bit prot = 0);
    Req rs;
    cfg_ring(0);
    cfg_owners();
    // with prot every West connection also names two protection channels
    if (prot)
      for (int c = 0; c < 6; c++) wr(16'h1040 + c, 16'h0888 | (c << 8) | (((c + 1) % 6) << 4) | ((c + 2) % 6));
    swap_cmd(rs);
    tb.check(rs.got_status == ST_OK, "bring-up SWAP refused");
    wait_swaps_done();
    if (set_b) cfg_ring(1, 1, 0);
    if (drops) cfg_drops(1);
    wait_all();
    if (traffic > 0) start_traffic(5, traffic == 1);
  endtask

  task automatic wait_rx_pos(int p, int pos);
    while (tb.drv_pos[p] != pos) @(posedge core_clk);
  endtask

  task automatic bg_reader();
    int list [$] = '{16'h0000, 16'h0001, 16'h0002, 16'h0003, 16'h0004, 16'h0005, 16'h0006, 16'h0007,
                     16'h0105, 16'h0403, 16'h0427, 16'h0434, 16'h0461, 16'h1042, 16'h1254, 16'h1353,
                     16'h2003, 16'h2108, 16'h3001, 16'h3108, 16'h3009, 16'h310A, 16'h3012, 16'h3115};
    while (bg_reads) begin
      if (tb.outstanding() == 0) begin
        Req r = tb.cfg_req(OP_READ, list[bg_count % list.size()], 0);
        bg_count++;
      end
      #(1500.0);
    end
  endtask

  task automatic irq_clear_all(logic [15:0] allowed);
    Req r;
    req(OP_WRITE, 2, 16'hFFFF, r);
    wait_req(r);
    tb.irq_may = allowed;
    tb.irq_must = 0;
  endtask

  task automatic irq_read();
    Req r;
    req(OP_READ, 2, 0, r);
    wait_req(r);
  endtask

  // Transmit pins must show a run of zero bytes in the window (a domain in reset).
  task automatic zero_window(int q, real lo, real hi);
    tb.tm_zero_lo[q] = lo;
    tb.tm_zero_hi[q] = hi;
    tb.tm_zrun_max[q] = 0;
  endtask

  task automatic ready_edge(bit level, real limit, string what, output real t);
    real t0 = $realtime;
    while ((fab_in_ready === 1'b1) != level && $realtime - t0 < limit) @(negedge fab_in_clk);
    t = $realtime;
    tb.check((fab_in_ready === 1'b1) == level, $sformatf("fab_in_ready did not go %s within %0.1f us %s", level ? "high" : "low",
                                                       limit / 1000.0, what));
  endtask

  // Everything that was in flight towards a domain in reset may be lost.
  function automatic void lose_outstanding();
    foreach (tb.req_q[i]) if (!tb.req_q[i].answered) tb.req_q[i].may_lose = 1;
  endfunction

  // RUNS

  // Mean spacing of drop cells in fabric cycles, from the rate of every channel: the
  // slope of its cells' start times over their count, fitted by least squares, so
  // that a window of a few frames gives it without a count quantum of error.
  function automatic real drop_spacing(real t0, real t1);
    real rate = 0.0;
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 6; c++) begin
        real sx = 0.0, sy = 0.0, sxx = 0.0, sxy = 0.0;
        int  n = 0;
        foreach (tb.drop_soc_t[i])
          if (tb.drop_soc_ch[i] == p * 8 + c && tb.drop_soc_t[i] >= t0 && tb.drop_soc_t[i] <= t1) begin
            sx += n;
            sy += tb.drop_soc_t[i];
            sxx += real'(n) * n;
            sxy += real'(n) * tb.drop_soc_t[i];
            n++;
          end
        if (n < 8) begin
          tb.fail($sformatf("%s drop channel %0d sent only %0d cells in the measured frames", p ? "East" : "West", c, n));
          continue;
        end
        rate += (n * sxx - sx * sx) / (n * sxy - sx * sy);
      end
    return rate > 0.0 ? 1.0 / rate / 10.0 : 1.0e9;
  endfunction

  task automatic test_workload();
    real t0, t1, x;
    Req rs;
    // The channels hold two to four cells, so thresholds of 1 and 3 keep both kinds
    // of justification coming through the swaps.
    for (int p = 0; p < 2; p++) begin
      wr(16'h3009 + 256 * p, 3);
      wr(16'h300A + 256 * p, 1);
    end
    bringup();
    irq_clear_all(IRQ_SWAP_DONE);
    tb.t_steady = last_c1(0);
    t0 = $realtime;
    bg_reads = 1;
    fork
      bg_reader();
    join_none
    // set B and set A, one swap a frame
    for (int f = 0; f < 2; f++) begin
      swap_cmd(rs);
      tb.check(rs.got_status == ST_OK, "workload SWAP refused");
      wait_c1(0);
      wait_swaps_done();
      wait_ns(2000.0);
    end
    // Set B again, with the SWAP timed at a frame boundary: the C1 may reach the
    // look-up right at the arming, and either frame may be the first with the new
    // banks. The frame in doubt is settled by its contents when the run ends.
    swap_cmd_at_c1(rs);
    tb.check(rs.got_status == ST_OK, "workload SWAP refused");
    wait_ns(5000.0);
    t1 = $realtime;
    bg_reads = 0;
    irq_read();
    for (int q = 0; q < 2; q++) tb.played_flush(q);
    x = drop_spacing(t0, t1);
    $display("FIGURE drop_cell_cycles %0.2f", x);
    $display("FIGURE passthrough_latency_cycles %0d", int'(tb.lat_max));
    $display("FIGURE steady_start_ns %0.1f", tb.t_steady);
    $display("FIGURE steady_end_ns %0.1f", t1);
    tb.check(x <= 64.0, $sformatf("mean spacing of drop cells %0.2f fabric cycles, limit 64", x));
    tb.check(tb.lat_max <= 13.0 && tb.lat_max > 0.0, $sformatf("pass-through latency %0.0f line cycles, limit 13", tb.lat_max));
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 6; c++)
        tb.check(tb.played_cells[p][c] > 30, $sformatf("%s add channel %0d played only %0d cells", p ? "East" : "West", c,
                                                      tb.played_cells[p][c]));
  endtask

  task automatic test_reset_core();
    Req r, r2, bad;
    real t_fall, t_rise;
    longint pass0;
    int  c1_n;
    InCell c;
    // w_sf is high from before the reset to the end of the bank tests, and is no edge
    bringup(0, 1);
    irq_clear_all(IRQ_SWAP_DONE);
    // leave a header error, an unmasked interrupt and a written register behind
    c = tb.make_raw(2, 0);
    c.b[7] = c.b[7] ^ 8'h01;
    tb.in_q.push_back(c);
    tb.m_cnt[1]++;
    tb.irq_expect(IRQ_HEC, $realtime + 3000.0);
    wr(3, IRQ_HEC);
    rd(5);
    wr(16'h3108, 9);
    wait_all();
    wait_ns(2000.0);
    tb.check(irq === 1'b1, "irq low with HEADER_ERROR set and unmasked");
    tb.host_hold_add = 1;
    wait_ns(4000.0);
    req(OP_RESET, 0, 1, r);
    while (!r.sent) @(posedge fab_in_clk);
    for (int q = 0; q < 2; q++) begin
      tb.tx_disturb(q, r.t_end, 0);
      zero_window(q, r.t_end, r.t_end + 8000.0);
    end
    ready_edge(0, 3000.0, "after the core RESET", t_fall);
    lose_outstanding();
    // the drop cells sent before the reset are checked against the streams of their enable periods
    tb.drop_final_check();
    tb.model_reset(1);
    tb.conns.delete();
    for (int q = 0; q < 2; q++) begin
      tb.tm_pos[q] = -1;
      tb.tm_on[q] = 0;
      tb.tm_h[q][0] = null;
      tb.tm_h[q][1] = null;
      tb.tm_dual[q] = 0;
      for (int ch = 0; ch < 6; ch++) tb.drop_off_t[q][ch] = $realtime;
    end
    repeat (10) @(posedge fab_in_clk);
    r2 = tb.cfg_req(OP_READ, 0, 0);
    tb.in_q_first = 1;
    ready_edge(1, 3000.0, "after the core RESET", t_rise);
    c1_n = tb.c1_count[0];
    tb.check(t_rise - t_fall > 400.0, $sformatf("fab_in_ready low for only %0.0f ns in a core reset of 64 cycles", t_rise - t_fall));
    for (int p = 0; p < 2; p++) begin
      tb.interrupt(p, r.t_end, t_rise + 1500.0, 0);
      tb.interrupt(p, t_fall, t_rise, 1);
    end
    wait_req(r2);
    tb.check(r2.t_start - t_rise < 15.0, $sformatf("first request after the reset left %0.0f ns after fab_in_ready rose", r2.t_start - t_rise));
    tb.check(r2.got_status == ST_OK && r2.got_data == 16'h0ADA, "first request after the core reset not handled");
    for (int q = 0; q < 2; q++)
      tb.check(tb.tm_zrun_max[q] >= 30, $sformatf("%s transmit pins sent only %0d zero bytes in a row during the core reset",
                                               q ? "East" : "West", tb.tm_zrun_max[q]));
    wait_ns(1000.0);
    tb.check(irq === 1'b0, "irq high after the core reset cleared IRQ_MASK");
    foreach (reset_regs[i]) rd(reset_regs[i]);
    wait_all();
    // both streams are taken up again at their second C1 after the reset
    wait_c1_from(0, c1_n, 2);
    pass0 = tb.pass_checked;
    wait_ns(20000.0);
    tb.check(tb.pass_checked > pass0 + 1000, "pass-through did not resume after the core reset");
    pin_reset();
    bank_tests();
    w_sf = 0;
    fail_edge_at_clear_end();
    // each fail pin rises once more, while the tables are cleared after a chip reset
    fail_edge_after_reset(0);
    fail_edge_after_reset(1);
  endtask

  int fail_cids [$] = '{16'h0000, 16'h0040, 16'h01FF};

  // rst_n pulses low for 1 us, and the fail pin rises 300 ns after it
  task automatic fail_edge_after_reset(int f);
    rst_pulse(0);
    wait_ns(300.0);
    fail_swap_after_reset(f);
  endtask

  task automatic rx_edge(int p);
    if (p == 0) @(posedge w_rx_clk);
    else @(posedge e_rx_clk);
  endtask

  // rst_n low for 1 us, rising 1 ns after a core clock edge with on_edge. With c1_edge
  // the rise comes after the receive clock edge that samples the byte of port p that
  // c1_edge places ahead of C1, so that the C1 is sampled on edge c1_edge after the rise.
  task automatic rst_pulse(bit on_edge, int c1_edge = 0, int p = 0);
    real t_low, t_high, t;
    wait_all();
    if (c1_edge > 0)
      do rx_edge(p); while (tb.drv_pos[p] != FRAME_BYTES + 24 - c1_edge - 120);
    t_low = $realtime;
    rst_n = 0;
    tb.note("rst_n low");
    tb.fab_rst_window = 1;
    for (int q = 0; q < 2; q++) tb.tx_disturb(q, t_low, 0);
    ready_edge(0, 100.0, "after rst_n fell", t);
    tb.drop_final_check();
    tb.model_reset(1);
    for (int q = 0; q < 2; q++) begin
      tb.tm_pos[q] = -1;
      tb.tm_on[q] = 0;
      tb.tm_h[q][0] = null;
      tb.tm_h[q][1] = null;
      tb.tm_dual[q] = 0;
      tb.tm_seen_c1[q] = 0;
      for (int ch = 0; ch < 6; ch++) tb.drop_off_t[q][ch] = $realtime;
    end
    wait_ns(1000.0);
    if (c1_edge > 0)
      do rx_edge(p); while (tb.drv_pos[p] != 24 - c1_edge);
    if (on_edge) begin
      @(posedge core_clk);
      #1.0;
    end
    rst_n = 1;
    t_high = $realtime;
    tb.note("rst_n high");
    if (c1_edge > 0) rx_reset_edges(t_low);
    else for (int p = 0; p < 2; p++) tb.interrupt(p, t_low, t_high + 400.0, 1);
    tb.irq_may |= 16'h000F;
    fork
      begin
        ready_edge(1, 5000.0, "after rst_n rose", t);
        wait_ns(2000.0);
        tb.fab_rst_window = 0;
      end
    join_none
  endtask

  // The fail pin rises near the end of the table clearing that follows rst_n, one core
  // cycle later on each pass, so that one pass meets the last cleared entry. A STATUS
  // read sent after the reset waits in the ingress FIFO until the clearing ends. The
  // swap is armed only once the connection tables are copied, so a reply that leaves
  // within 1.5 us of the edge must not show it armed.
  task automatic fail_edge_at_clear_end();
    int early = 0;
    for (int n = 252; n <= 259; n++) begin
      Req r;
      real t_edge;
      rst_pulse(1);
      req(OP_READ, 1, 0, r);
      repeat (n) @(posedge core_clk);
      #1.0;
      w_sf = 1;
      t_edge = $realtime;
      void'(tb.swap_new(1, t_edge, t_edge));
      wait_req(r);
      tb.note($sformatf("w_sf rose %0d core cycles after rst_n: STATUS %04h, replied %0.0f ns after the edge", n,
                        r.got_data, r.t_reply - t_edge));
      if (r.t_reply < t_edge + 1500.0) begin
        early++;
        tb.check(r.got_data[1] == 1'b0, $sformatf("STATUS reads %04h %0.0f ns after a w_sf edge: swap armed before the connection tables were copied",
                                               r.got_data, r.t_reply - t_edge));
      end
      w_sf = 0;
    end
    tb.check(early > 0, "no STATUS read was answered within 1.5 us of a w_sf edge at the end of the table clearing");
  endtask

  // Each receive port ignores the bytes of the first RX_RESET_EDGES edges of its clock
  // after rst_n rises.
  task automatic rx_reset_edges(real t_low);
    fork
      rx_reset_after(0, t_low);
      rx_reset_after(1, t_low);
    join_none
  endtask

  task automatic rx_reset_after(int p, real t_low);
    repeat (RX_RESET_EDGES) rx_edge(p);
    tb.rx_reset(p, t_low, $realtime);
  endtask

  // A fail pin rises while the core still clears its connection tables after the reset.
  // The profile, all zero, and the copied entries, each with the fail destination in use,
  // go into service at the next frames, and the standby banks are left not valid.
  task automatic fail_swap_after_reset(int f);
    Req rs;
    int v;
    logic [15:0] use_bits = f ? 16'h8000 : 16'h4000;
    string pin = f ? "e_sf" : "w_sf";
    if (f) e_sf = 1;
    else w_sf = 1;
    void'(tb.swap_new(1 + f, $realtime, $realtime));
    tb.note($sformatf("%s rising while the connection tables are cleared", pin));
    wait_swaps_done();
    wait_ns(1000.0);
    rd_wait(1, v);
    tb.check(v[4:0] == 5'b11000, $sformatf("STATUS reads %04h after the %s swap, expected both directions on bank B and nothing pending",
                                           v, pin));
    foreach (fail_cids[i]) begin
      rd_wait(16'h1200 + fail_cids[i], v);
      tb.check(v == use_bits, $sformatf("active connection entry %04h reads %04h after the %s swap, expected %04h",
                                        16'h1200 + fail_cids[i], v, pin, use_bits));
      rd_wait(16'h1000 + fail_cids[i], v);
      tb.check(v == 0, $sformatf("standby connection entry %04h reads %04h after the %s swap, expected 0",
                                 16'h1000 + fail_cids[i], v, pin));
    end
    cmd_want(OP_SWAP, 0, 0, ST_REFUSED, rs);
    irq_read();
    wait_all();
  endtask

  // CHIP RESET
  // The rst_n pin falls in mid-traffic and resets every domain at once.
  task automatic pin_reset();
    Req r;
    real t_low, t_high, t_fall, t_rise;
    InCell c;
    // leave an unmasked interrupt and written registers behind
    c = tb.make_raw(2, 0);
    c.b[7] = c.b[7] ^ 8'h04;
    tb.in_q.push_back(c);
    tb.m_cnt[1]++;
    tb.irq_expect(IRQ_HEC, $realtime + 3000.0);
    wr(3, IRQ_HEC);
    wr(16'h3008, 7);
    wr(16'h0125, 16);
    wr(16'h1040, 16'h0900);
    wr(16'h2105, 16'h8077);
    wait_all();
    wait_ns(2000.0);
    tb.check(irq === 1'b1, "irq low with HEADER_ERROR set and unmasked before the pin reset");

    t_low = $realtime;
    rst_n = 0;
    tb.note("rst_n low");
    tb.fab_rst_window = 1;
    for (int q = 0; q < 2; q++) begin
      tb.tx_disturb(q, t_low, 0);
      zero_window(q, t_low, t_low + 2000.0);
    end
    ready_edge(0, 100.0, "after rst_n fell", t_fall);
    lose_outstanding();
    tb.drop_final_check();
    tb.model_reset(1);
    tb.conns.delete();
    for (int q = 0; q < 2; q++) begin
      tb.tm_pos[q] = -1;
      tb.tm_on[q] = 0;
      tb.tm_h[q][0] = null;
      tb.tm_h[q][1] = null;
      tb.tm_dual[q] = 0;
      tb.tm_seen_c1[q] = 0;
      for (int ch = 0; ch < 6; ch++) tb.drop_off_t[q][ch] = $realtime;
    end
    wait_ns(2000.0);
    tb.check(fab_in_ready === 1'b0 && fab_out_data === 8'h00 && fab_out_soc === 1'b0,
             $sformatf("fabric pins not low while rst_n is low (ready %b data %02h soc %b)", fab_in_ready, fab_out_data,
                       fab_out_soc));
    tb.check(irq === 1'b0, "irq high while rst_n is low");
    for (int q = 0; q < 2; q++)
      tb.check(tb.tm_zrun_max[q] >= 100, $sformatf("%s transmit pins sent only %0d zero bytes in a row while rst_n was low",
                                                q ? "East" : "West", tb.tm_zrun_max[q]));

    // the streams are taken up as after the reset at the start of the run
    rst_n = 1;
    t_high = $realtime;
    tb.note("rst_n high");
    for (int p = 0; p < 2; p++) tb.interrupt(p, t_low, t_high + 400.0, 1);
    tb.irq_may |= 16'h000F;
    // the fabric domain leaves reset two fabric cycles after the pin, through its synchronizer
    tb.eg_first_after_t = t_high + 2.0 * 10.0;
    r = tb.cfg_req(OP_READ, 0, 0);
    tb.in_q_first = 1;
    ready_edge(1, 5000.0, "after rst_n rose", t_rise);
    wait_req(r);
    tb.check(r.got_status == ST_OK && r.got_data == 16'h0ADA, "first request after the pin reset not handled");
    wait_ns(2000.0);
    tb.fab_rst_window = 0;
    tb.check(tb.eg_first_after_t < 0.0, "no egress cell after the pin reset");
    tb.check(irq === 1'b0, "irq high after the pin reset cleared IRQ_MASK");
    foreach (reset_regs[i]) rd(reset_regs[i]);
    wait_all();
  endtask

  // TABLE BANKS
  // Standby tables of one bank test: kind 0 sends AIS in every transmit timeslot, kind 1
  // squelches every pass timeslot by its source node and kind 2 by its destination node,
  // node 15 being the only isolated one.
  task automatic bank_tables(int kind);
    for (int p = 0; p < 2; p++) begin
      for (int ts = 0; ts < 12; ts++) wr(map_addr(1, 1, p, ts), kind == 0 ? 16 + 8 * (ts & 1) : 0);
      if (kind != 0) begin
        for (int ts = 0; ts < 12; ts++) wr(map_addr(1, 2, p, ts), kind == 1 ? 16'hF0 | ts : 16'h0F | (ts << 4));
        wr(16'h0160 + p, 16'h8000);
      end
    end
  endtask

  task automatic bank_swap(string what);
    Req rs;
    swap_cmd(rs);
    tb.check(rs.got_status == ST_OK, $sformatf("SWAP refused before the %s", what));
    wait_swaps_done();
    wait_ns(1000.0);
  endtask

  int over_w [3] = '{0, 1, 4};

  function automatic int steer_cid(int p, int c);
    return 16'h60 + 8 * p + c;
  endfunction

  // After the pin reset bank A is active. Banks B, A, B and A are put into service in
  // turn, with AIS in every transmit timeslot, then squelch by source node, then by
  // destination node, then AIS again.
  task automatic bank_tests();
    Req rq [2][6];
    real t_off, period;
    int  n;

    // connection entries and owners for the steering test
    bank_tables(0);
    for (int p = 0; p < 2; p++) begin
      wr(16'h3008 + 256 * p, 3);
      for (int c = 0; c < 6; c++) wr(16'h3000 + 256 * p + c, 16'h8000 | steer_cid(p, c));
      wr(16'h1000 + 256 * p + steer_cid(p, 1), 16'h097E);
      wr(16'h1000 + 256 * p + steer_cid(p, 2), 16'h00A0);
      wr(16'h1000 + 256 * p + steer_cid(p, 3), 16'h000B);
    end
    bank_swap("AIS test of bank B");

    // No add channel is played, so each keeps its PREFILL newest cells. Channels 1 to 3
    // are named by the working, West-fail and East-fail destinations of active entries,
    // 4 and 5 by the destination in use of standby entries. Channel 0 is named by none:
    // its standby entry names it as working destination while West-fail is in use.
    for (int p = 0; p < 2; p++) begin
      wr(16'h1000 + 256 * p + steer_cid(p, 0), 16'h4800);
      wr(16'h1000 + 256 * p + steer_cid(p, 4), 16'h0C00);
      wr(16'h1000 + 256 * p + steer_cid(p, 5), p ? 16'h800D : 16'h40D0);
    end
    wait_all();
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 6; c++)
        for (int i = 0; i < 4; i++) tb.in_q.push_back(tb.make_add_cell(steer_cid(p, c), 1000 * c + 7 * p + i, 255));
    // Channel 1 then gets a cell ten ahead. Its ten fill cells and the cell go in, and the
    // oldest make way, as in any channel not played.
    for (int p = 0; p < 2; p++) tb.in_q.push_back(tb.make_add_cell(steer_cid(p, 1), 1000 + 7 * p + 14, 255));
    bank_tables(1);
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 6; c++) req(OP_READ, 16'h3010 + 256 * p + c, 0, rq[p][c]);
    wait_all();
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 6; c++) begin
        int want = c == 0 ? 0 : tb.m_prefill[p];
        tb.check(rq[p][c].got_status == ST_OK && rq[p][c].got_data[3:0] == want,
                 $sformatf("%s add channel %0d holds %0d cells, expected %0d", p ? "East" : "West", c, rq[p][c].got_data[3:0],
                           want));
      end
    bank_swap("source squelch test of bank A");

    bank_tables(2);
    bank_swap("destination squelch test of bank B");

    // Every timeslot of both ports is dropped and continued: West 0-2 and 11 into channel 4,
    // 3-6 into 0 and 7-10 into 1, so that the three complete their cells in the same round
    // and channel 4 goes on at once with its next cell, and all East ones into channel 1.
    // That is 391.5 cells a frame against 223 slots, so every channel loses cells.
    bank_tables(0);
    for (int ts = 0; ts < 12; ts++) begin
      wr(map_addr(1, 0, 0, ts), 16 + (ts < 3 || ts == 11 ? 4 : ts < 7 ? 0 : 1));
      wr(map_addr(1, 0, 1, ts), 16 + 1);
    end
    foreach (over_w[i]) wr(16'h2000 + over_w[i], 16'h8070 + over_w[i]);
    wr(16'h2101, 16'h8079);
    wait_all();
    for (int p = 0; p < 2; p++) tb.drop_ovf_may[p] = 1;
    tb.irq_may |= IRQ_DROP_OVF;
    foreach (over_w[i]) tb.dch[0][over_w[i]].ovf_until = 1.0e18;
    tb.dch[1][1].ovf_until = 1.0e18;
    bank_swap("AIS test of bank A");
    wait_ns(100000.0);

    // With all but West channel 4 off the link has room again, and channel 4 must lose no
    // more cells. The replies wait until the cells held back have left.
    for (int i = 0; i < 3; i++) begin
      int p = i == 0 ? 1 : 0;
      int c = i == 0 ? 1 : i - 1;
      tb.drop_off_t[p][c] = $realtime;
      wr(16'h2000 + 256 * p + c, 0);
    end
    wait_all();
    t_off = $realtime + 6000.0;
    tb.note("drop channels disabled but West channel 4");
    foreach (over_w[i]) tb.dch[0][over_w[i]].ovf_until = t_off;
    tb.dch[1][1].ovf_until = t_off;
    tb.irq_expect(IRQ_DROP_OVF, $realtime);
    wait_ns(26000.0);
    period = FRAME_NS * 48.0 / (4.0 * 783.0);
    n = 0;
    foreach (tb.drop_soc_t[k]) if (tb.drop_soc_ch[k] == 4 && tb.drop_soc_t[k] > t_off) n++;
    tb.check(n >= int'(0.8 * ($realtime - t_off) / period),
             $sformatf("West drop channel 4 sent %0d cells in the %0.1f us after the overload, expected about %0.0f", n,
                       ($realtime - t_off) / 1000.0, ($realtime - t_off) / period));
    tb.drop_off_t[0][4] = $realtime;
    wr(16'h2004, 0);
    for (int p = 0; p < 2; p++) req(OP_READ, 16'h2008 + 256 * p, 0, rq[p][0]);
    irq_read();
    wait_all();
    for (int p = 0; p < 2; p++)
      tb.check(rq[p][0].got_status == ST_OK && rq[p][0].got_data > 0,
               $sformatf("%s drop overflow count reads %0d after the overload", p ? "East" : "West", rq[p][0].got_data));

    // every cell has been received by now, so the last frames are folded in and the gaps counted
    wait_ns(2000.0);
    tb.drop_final_check();
    for (int p = 0; p < 2; p++) begin
      DropChan k = tb.dch[p][p ? 1 : 4];
      tb.note($sformatf("%s drop channel %0d: %0d cells checked, %0d lost in the overload", p ? "East" : "West", p ? 1 : 4,
                        k.open().checked, k.lost));
      tb.check(k.lost > 0 && k.open().checked > 10, $sformatf("%s drop channel %0d: %0d cells checked and %0d lost in the overload",
                                                         p ? "East" : "West", p ? 1 : 4, k.open().checked, k.lost));
    end
  endtask

  int reset_regs [$] = '{16'h0000, 16'h0001, 16'h0003, 16'h0004, 16'h0005, 16'h0006, 16'h0007, 16'h0100, 16'h0125,
                         16'h0153, 16'h0161, 16'h0400, 16'h0431, 16'h0461, 16'h0205, 16'h0311, 16'h1040, 16'h1240,
                         16'h1355, 16'h2000, 16'h2105, 16'h3000, 16'h3105, 16'h3008, 16'h3009, 16'h300A, 16'h3108,
                         16'h3010, 16'h3115};

  task automatic test_reset_line();
    Req r;
    longint pass0;
    int  c1_n;
    bringup(0, 1);
    irq_clear_all(IRQ_SWAP_DONE);
    for (int c = 0; c < 6; c++) wr(16'h2000 + c, 0);
    wait_all();
    for (int c = 0; c < 6; c++) tb.drop_off_t[0][c] = $realtime;
    req(OP_RESET, 0, 2, r);
    r.want_status = ST_OK;
    while (!r.sent) @(posedge fab_in_clk);
    // the West stream is lost: the East transmit frame runs alone with AIS from the
    // first missing byte and never runs dry, so the East port does not slip
    tb.tx_pause(1, r.t_end);
    tb.tx_disturb(0, r.t_end, 0);
    zero_window(0, r.t_end, r.t_end + 20000.0);
    tb.irq_may |= IRQ_LOST_W | IRQ_SLIP_W;
    wait_req(r);
    c1_n = tb.c1_count[0];
    wait_ns(3000.0);
    tb.tx_resume(1);
    tb.check(tb.tm_zrun_max[0] >= 30, $sformatf("West transmit pins sent only %0d zero bytes in a row during the West line reset",
                                             tb.tm_zrun_max[0]));
    tb.interrupt(0, r.t_end - 100.0, r.t_reply + 2000.0, 0);
    if (tb.tm_zrun_max[0] >= 30) tb.interrupt(0, tb.tm_zrun_a[0] + 50.0, tb.tm_zrun_b[0] - 50.0, 1);
    tb.tm_either[0] = 1;
    tb.irq_expect(IRQ_LOST_W, $realtime);
    irq_read();
    for (int c = 0; c < 6; c++) wr(16'h2000 + c, 16'h8000 | (16'h10 + c));
    // the returned West stream is taken up at its second C1
    wait_c1_from(0, c1_n, 2);
    pass0 = tb.pass_port[1];
    wait_ns(20000.0);
    tb.check(tb.pass_port[1] > pass0 + 500, "pass-through did not resume after the line reset");
    // cells wait for their frame to be folded in, so fold in the last whole frame before counting
    tb.drop_timeout(0, tb.drv_fid[0] - 1);
    for (int c = 0; c < 6; c++)
      tb.check(tb.dch[0][c].open().checked > 5, $sformatf("West drop channel %0d delivered too few cells after the line reset", c));
    // add traffic stops ahead of the chip resets
    tb.host_hold_add = 1;
    wait_ns(4000.0);
    tb.conns.delete();
    for (int p = 0; p < 2; p++) begin
      rx_first_edge(p, RX_RESET_EDGES);
      rx_first_edge(p, RX_RESET_EDGES + 1);
    end
    for (int p = 0; p < 2; p++) begin
      line_reset_c1(p, 0);
      line_reset_c1(p, 1);
    end
  endtask

  // FIRST BYTE AFTER RST_N
  // rst_n rises so that the C1 of port p is sampled on edge n of its receive clock. A
  // C1 that is taken frames the port, and the opposite transmit frame follows the next
  // C1 and passes the stream, as every timeslot passes after the reset. A C1 on the
  // last edge of the reset is lost, and the frame after the next C1 carries AIS.
  task automatic rx_first_edge(int p, int n);
    int    q = 1 - p;
    int    c1_n;
    real   tc;
    bit    taken = n > RX_RESET_EDGES;
    bit    follows;
    string rx = p ? "East" : "West";
    string tx = q ? "East" : "West";
    string clk = p ? "e_rx_clk" : "w_rx_clk";
    rst_pulse(1, n, p);
    c1_n = tb.c1_count[p];
    repeat (n) rx_edge(p);
    tb.check(tb.drv_pos[p] == 24 && tb.c1_count[p] == c1_n + 1,
             $sformatf("bench: %s C1 not sampled on edge %0d after rst_n", rx, n));
    wait_c1_from(p, c1_n, 2);
    tc = last_c1(p);
    wait_ns(16.0 * 12.86 - ($realtime - tc));
    follows = 0;
    foreach (tb.tm_c1_hist[q][i]) if (tb.tm_c1_hist[q][i] >= tc) follows = 1;
    if (follows && !taken)
      tb.fail($sformatf("%s transmit frame follows the %s C1 at %0.3f us, one frame after a C1 on %s edge %0d after rst_n",
                        tx, rx, tc / 1000.0, clk, n));
    if (!follows && taken)
      tb.fail($sformatf("%s transmit frame does not follow the %s C1 at %0.3f us, one frame after a C1 on %s edge %0d after rst_n",
                        tx, rx, tc / 1000.0, clk, n));
    wait_ns(4.0 * 12.86);
    tx_spe[q] = 0;
    tx_ais[q] = 0;
    tx_count[q] = 1;
    wait_ns(1000.0 * 12.86);
    tx_count[q] = 0;
    tb.note($sformatf("%s C1 on edge %0d after rst_n: %0d of %0d %s transmit SPE bytes are AIS in the next frame", rx, n,
                      tx_ais[q], tx_spe[q], tx));
    if (taken)
      tb.check(tx_spe[q] > 500 && tx_ais[q] == 0,
               $sformatf("%s transmit frame after the %s C1 at %0.3f us carries %0d AIS bytes: a C1 on %s edge %0d after rst_n was not taken",
                         tx, rx, tc / 1000.0, tx_ais[q], clk, n));
    else
      tb.check(tx_spe[q] > 500 && tx_ais[q] == tx_spe[q],
               $sformatf("%s transmit frame after the %s C1 at %0.3f us passes %0d stream bytes: a C1 on %s edge %0d after rst_n was taken",
                         tx, rx, tc / 1000.0, tx_spe[q] - tx_ais[q], clk, n));
  endtask

  // FIRST C1 AFTER A LINE RESET
  // Nothing at the pins shows when a line RESET starts or ends, so both checks are
  // placed from what bounds the end. The reset cannot end before the request's last
  // byte plus 64 core cycles, so a C1 of port p on edge RX_RESET_EDGES of its receive
  // clock after that point is lost, whenever the reset started (a C1 taken before the
  // start is emptied with the receive FIFO). The transmit pins of the same port send
  // zeros while the domain is in reset, so we take the first byte after their run of
  // zeros as a bound on the end, and a C1 on edge RX_RESET_EDGES + 2 after it must be
  // taken (one edge more for a release close to an edge). The later C1 is placed from
  // the zeros of the earlier reset of the same port. Both are judged on the opposite
  // transmit frame, as after rst_n.
  real line_zero_end [2] = '{1000.0, 1000.0};   // first transmit byte after the zeros, from the request's last byte

  task automatic line_reset_c1(int p, bit taken);
    Req    r;
    real   t_line, t_core, t_c1, t_end, t_free, tc;
    int    edges, c1_n;
    int    q = 1 - p;
    int    want = taken ? RX_RESET_EDGES + 2 : RX_RESET_EDGES;
    string rx = p ? "East" : "West";
    string tx = q ? "East" : "West";
    string clk = p ? "e_rx_clk" : "w_rx_clk";
    string bound = taken ? $sformatf("the %s transmit zeros", rx) : "the request plus 64 core cycles";

    // clock periods as run
    rx_edge(p);
    t_line = $realtime;
    rx_edge(p);
    t_line = $realtime - t_line;
    @(posedge core_clk);
    t_core = $realtime;
    @(posedge core_clk);
    t_core = $realtime - t_core;

    // request timed against the next C1
    wait_all();
    do rx_edge(p); while (tb.drv_pos[p] != FRAME_BYTES + 24 - 300);
    c1_n = tb.c1_count[p];
    t_c1 = $realtime + 300.0 * t_line;
    // The zeros may end a line cycle or two apart from one reset to the next, so the
    // taken C1 is aimed 2.5 edges late and its edge is counted afterwards.
    if (taken) t_end = t_c1 - (want + 2.5) * t_line - line_zero_end[p];
    else t_end = t_c1 - want * t_line - 64.0 * t_core;
    do @(posedge fab_in_clk); while ($realtime + 56 * 2.0 * FAB_HALF <= t_end);
    tb.check(tb.in_q.size() == 0 && tb.in_cur == null, $sformatf("bench: fabric host busy ahead of the %s line RESET", rx));
    r = tb.cfg_req(OP_RESET, 0, p ? 4 : 2);
    r.want_status = ST_OK;
    while (!r.sent) @(posedge fab_in_clk);
    tb.note($sformatf("%s line RESET sent, %s C1 due at %0.3f us", rx, rx, t_c1 / 1000.0));
    tb.tx_pause(q, r.t_end);
    tb.tx_disturb(p, r.t_end, 0);
    zero_window(p, r.t_end, r.t_end + 20000.0);
    tb.irq_may |= p ? IRQ_LOST_E | IRQ_SLIP_E : IRQ_LOST_W | IRQ_SLIP_W;
    tb.interrupt(p, r.t_end - 100.0, r.t_end + 20000.0, 0);
    if (!taken) tb.rx_reset(p, r.t_end, t_c1);
    wait_req(r);
    wait_ns(3000.0);
    tb.tx_resume(q);
    tb.check(tb.tm_zrun_max[p] >= 30, $sformatf("%s transmit pins sent only %0d zero bytes in a row during the %s line reset",
                                             rx, tb.tm_zrun_max[p], rx));
    if (tb.tm_zrun_max[p] >= 30) tb.interrupt(p, tb.tm_zrun_a[p] + 50.0, tb.tm_zrun_b[p] - 50.0, 1);
    tb.tm_either[p] = 1;

    // where the C1 fell
    t_free = taken ? tb.tm_zrun_b[p] + t_line : r.t_end + 64.0 * t_core;
    if (!taken) line_zero_end[p] = tb.tm_zrun_b[p] + t_line - r.t_end;
    edges = 0;
    for (real t = t_c1; t > t_free + 0.001; t -= t_line) edges++;
    wait_c1_from(p, c1_n, 1);
    tb.check(last_c1(p) > t_c1 - 1.0 && last_c1(p) < t_c1 + 1.0, $sformatf("bench: %s C1 not sampled where placed", rx));
    tb.note($sformatf("%s C1 on %s edge %0d after %s (%0.0f ns after the request)", rx, clk, edges, bound,
                      t_free - r.t_end));
    if (taken)
      tb.check(edges >= want, $sformatf("bench: %s C1 on edge %0d after the %s transmit zeros, at least %0d wanted", rx, edges,
                                        rx, want));
    else tb.check(edges == want, $sformatf("bench: %s C1 on edge %0d after the request plus 64 core cycles, %0d wanted", rx,
                                           edges, want));

    // the frame after the next C1 passes only if this C1 was taken
    wait_c1_from(p, c1_n, 2);
    tc = last_c1(p);
    wait_ns(20.0 * t_line - ($realtime - tc));
    tx_spe[q] = 0;
    tx_ais[q] = 0;
    tx_count[q] = 1;
    wait_ns(1000.0 * t_line);
    tx_count[q] = 0;
    tb.note($sformatf("%s C1 on edge %0d after %s: %0d of %0d %s transmit SPE bytes are AIS in the next frame", rx, edges,
                      bound, tx_ais[q], tx_spe[q], tx));
    if (taken)
      tb.check(tx_spe[q] > 500 && tx_ais[q] == 0,
               $sformatf("%s transmit frame after the %s C1 at %0.3f us carries %0d AIS bytes: a C1 on %s edge %0d after the %s transmit zeros of a line RESET was not taken",
                         tx, rx, tc / 1000.0, tx_ais[q], clk, edges, rx));
    else
      tb.check(tx_spe[q] > 500 && tx_ais[q] == tx_spe[q],
               $sformatf("%s transmit frame after the %s C1 at %0.3f us passes %0d stream bytes: a C1 on %s edge %0d after a line RESET request plus 64 core cycles was taken",
                         tx, rx, tc / 1000.0, tx_spe[q] - tx_ais[q], clk, edges));
  endtask

  task automatic test_reset_fabric();
    Req r, r2;
    real t_fall, t_rise;
    InCell bad;
    int  v;
    bringup(0, 1);
    irq_clear_all(IRQ_SWAP_DONE);
    wait_ns(5000.0);
    tb.host_hold_add = 1;
    wait_ns(4000.0);
    req(OP_RESET, 0, 8, r);
    while (!r.sent) @(posedge fab_in_clk);
    tb.fab_rst_window = 1;
    ready_edge(0, 3000.0, "after the fabric RESET", t_fall);
    lose_outstanding();
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 6; c++) tb.dch[p][c].gap_t = t_fall;
    repeat (10) @(posedge fab_in_clk);
    // the first cell after the reset has a wrong HEC, and is counted like any other
    bad = tb.make_raw(2, 0);
    bad.b[7] = bad.b[7] ^ 8'h20;
    tb.in_q.push_back(bad);
    r2 = tb.cfg_req(OP_READ, 0, 0);
    tb.in_q_first = 1;
    ready_edge(1, 3000.0, "after the fabric RESET", t_rise);
    tb.m_cnt[1]++;
    tb.irq_expect(IRQ_HEC, t_rise + 3000.0);
    tb.eg_first_after_t = t_rise;
    tb.check(t_rise - t_fall > 400.0, $sformatf("fab_in_ready low for only %0.0f ns in a fabric reset", t_rise - t_fall));
    tb.note("fab_in_ready rose, a cell with a wrong HEC goes first");
    wait_req(r2);
    tb.host_hold_add = 0;
    tb.check(r2.t_start - t_rise < 56.0 * 10.0 + 15.0,
             $sformatf("first request after the reset left %0.0f ns after fab_in_ready rose, behind one cell", r2.t_start - t_rise));
    tb.check(r2.got_status == ST_OK && r2.got_data == 16'h0ADA, "first request after the fabric reset not handled");
    rd_wait(5, v);
    tb.check(v == 1, $sformatf("HEADER_ERRORS reads %0d after the first cell behind the fabric reset had a wrong HEC, expected 1", v));
    irq_read();
    wait_ns(2000.0);
    tb.fab_rst_window = 0;
    tb.check(tb.eg_first_after_t < 0.0, "no egress cell after the fabric reset");
    // every drop channel sends cells again; each is checked against the received bytes by the end of the run
    wait_ns(40000.0);
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 6; c++) begin
        int  n = 0;
        foreach (tb.drop_soc_t[i]) if (tb.drop_soc_ch[i] == p * 8 + c && tb.drop_soc_t[i] > t_rise) n++;
        tb.check(n >= 4, $sformatf("%s drop channel %0d sent %0d cells in the 40 us after the fabric reset", p ? "East" : "West", c, n));
      end
  endtask

  task automatic test_stream_stop();
    real t_stop, t_go, c1_old;
    longint pass0;
    int  c1_n;
    Req r;
    bringup(0, 1);
    irq_clear_all(IRQ_SWAP_DONE);
    // The West receive clock stops 3 us ahead of its C1 for 10 us. The East transmit
    // frame runs alone through that C1 and the West transmit FIFO, whose clock stops
    // too, overflows.
    before_c1(0, 3000.0);
    c1_old = tb.tm_c1_hist[1][tb.tm_c1_hist[1].size() - 1];
    t_stop = $realtime;
    line_run[0] = 0;
    tb.host_add_first = 0;
    tb.tx_pause(1, t_stop);
    tb.tx_slip(0, t_stop, 1.0e18);
    tb.irq_may |= IRQ_LOST_W | IRQ_SLIP_W;
    tb.irq_expect(IRQ_LOST_W, t_stop + 2000.0);
    wait_ns(2500.0);
    irq_read();
    // STREAM_LOST stays set while the stream is lost
    req(OP_WRITE, 2, IRQ_LOST_W, r);
    wait_req(r);
    tb.irq_expect(IRQ_LOST_W, $realtime);
    irq_read();
    if ($realtime < t_stop + 10000.0) wait_ns(t_stop + 10000.0 - $realtime);
    tb.host_add_first = 1;
    t_go = $realtime;
    c1_n = tb.c1_count[0];
    line_run[0] = 1;
    tb.tm_slip_dead[0] = t_go + 3000.0;
    tb.interrupt(0, t_stop, t_go, 1);
    tb.tx_resume(1);
    begin
      real c1_new = tb.tm_c1_hist[1][tb.tm_c1_hist[1].size() - 1];
      real k = $floor((c1_new - c1_old) / FRAME_NS + 0.5);
      real dev = c1_new - c1_old - k * FRAME_NS;
      tb.check(c1_new > t_stop, "no East transmit C1 while the West receive clock was stopped");
      tb.check(dev < 3.0 * 12.86 && dev > -3.0 * 12.86,
               $sformatf("East transmit C1 moved by %0.1f ns while the West stream was lost", dev));
    end
    wait_ns(3000.0);
    tb.irq_expect(IRQ_SLIP_W, $realtime);
    irq_read();
    // with the stream back STREAM_LOST clears, and the East port never slipped
    irq_clear_all(IRQ_SWAP_DONE);
    irq_read();
    // The East transmit frame keeps its phase through the first returned C1, which
    // ends a cut frame, and takes the stream's phase at the second.
    wait_c1_from(0, c1_n, 2);
    pass0 = tb.pass_port[1];
    wait_ns(20000.0);
    tb.check(tb.pass_port[1] > pass0 + 500, "pass-through did not resume after the stream returned");
    tb.check(tb.tm_slips[0] == 1, $sformatf("West transmit FIFO slipped %0d times, expected once", tb.tm_slips[0]));
  endtask

  // Fail profiles: West-fail squelches pass timeslots 6-8 of both ports, East-fail 9-11,
  // and the add timeslots take the channels rotated by the variant. The receive maps of
  // the profiles stay all pass, as the drop channels are off in that run. Each profile
  // also isolates one node, the source of timeslot 10 in West-fail and the destination
  // of timeslot 7 in East-fail, so that its squelch tables show which profile is loaded.
  task automatic cfg_profiles(int f, int variant);
    for (int p = 0; p < 2; p++) begin
      for (int ts = 0; ts < 12; ts++) begin
        if (ts < 6) wr(map_addr(2 + f, 1, p, ts), 8 + (ts + variant) % 6);
        else if ((f == 0 && ts < 9) || (f == 1 && ts >= 9)) wr(map_addr(2 + f, 1, p, ts), 16);
      end
      wr(map_addr(2 + f, 2, p, f ? 7 : 10), f ? 16'h0009 : 16'h0050);
      wr(((2 + f) << 8) | 16'h60 | p, f ? 16'h0200 : 16'h0020);
    end
  endtask

  task automatic test_swap();
    Req r1, r2, r3, r4, rs;
    Swap s;
    cfg_profiles(0, 0);
    cfg_profiles(1, 3);
    bringup(1, 0, 1);
    // command swap with a table write, VALIDATE and two more SWAPs inside the window
    swap_cmd(rs);
    tb.check(rs.got_status == ST_OK, "SWAP refused with valid standby banks");
    cmd_want(OP_WRITE, 16'h0105, 9, ST_BUSY, r1);
    cmd_want(OP_VALIDATE, 0, 0, ST_BUSY, r2);
    cmd_want(OP_SWAP, 0, 0, ST_OK, r3);
    cmd_want(OP_SWAP, 0, 0, ST_REFUSED, r4);
    rd(1);
    wait_all();
    wait_swaps_done();
    irq_read();
    // both pins in one cycle and a SWAP command close behind: West first, the command
    // queued and cancelled, East when West has completed
    req(OP_VALIDATE, 0, 0, r1);
    wait_req(r1);
    w_sf = 1;
    e_sf = 1;
    s = tb.swap_new(1, $realtime, $realtime);
    void'(tb.swap_new(2, $realtime, $realtime));
    tb.note("w_sf and e_sf rising");
    wait_ns(300.0);
    req(OP_SWAP, 0, 0, r2);
    wait_req(r2);
    if (r2.t_reply < s.arm_lo)
      tb.check(r2.got_status == ST_OK, "SWAP during the connection table copy of a pin swap was not queued");
    wait_swaps_done();
    irq_read();
    // after a pin swap a SWAP is refused until the standby banks are validated again
    cmd_want(OP_SWAP, 0, 0, ST_REFUSED, r3);
    rd(1);
    wait_all();
    tb.host_add_first = 0;
    cfg_ring(1);
    req(OP_VALIDATE, 0, 0, r1);
    wait_req(r1);
    tb.host_add_first = 1;
    cmd_want(OP_SWAP, 0, 0, ST_OK, r2);
    rd(1);
    wait_all();
    wait_swaps_done();
    // falling edges do nothing, so the tables take a write at once
    wait_ns(1000.0);
    w_sf = 0;
    e_sf = 0;
    tb.note("w_sf and e_sf falling");
    wait_ns(200.0);
    wr_want(map_addr(1, 2, 0, 0), 16'h0021, ST_OK);
    rd(1);
    wait_all();
    // each pin again, so that each profile is loaded into the other bank than before
    w_sf = 1;
    void'(tb.swap_new(1, $realtime, $realtime));
    tb.note("w_sf rising");
    wait_swaps_done();
    e_sf = 1;
    void'(tb.swap_new(2, $realtime, $realtime));
    tb.note("e_sf rising");
    wait_swaps_done();
    irq_read();
    rd(1);
    wait_all();
  endtask

  // A connection moves from a West add channel to an East one, and another to an
  // East protection channel that its entry has named from set-up.
  task automatic test_move();
    Req rs;
    int missing [2];
    cfg_ring(0);
    for (int c = 0; c < 6; c++) begin
      wr(16'h3000 + c, 16'h8000 | (16'h40 + c));
      if (c < 4) wr(16'h3100 + c, 16'h8000 | (16'h50 + c));
    end
    wr(16'h3104, 16'h8044);
    wr(16'h3105, 16'h8045);
    wr(map_addr(1, 1, 1, 4), 16);
    wr(map_addr(1, 1, 1, 5), 16);
    wr(16'h1144, 16'h00C0);
    wr(16'h1145, 16'h0D00);
    wr(16'h1154, 0);
    wr(16'h1155, 0);
    swap_cmd(rs);
    wait_swaps_done();
    // the move set: West timeslots 4 and 5 go to AIS, East ones play channels 4 and 5
    wr(map_addr(1, 1, 0, 4), 16);
    wr(map_addr(1, 1, 0, 5), 16);
    wr(map_addr(1, 1, 1, 4), 8 + 4);
    wr(map_addr(1, 1, 1, 5), 8 + 5);
    for (int p = 0; p < 2; p++)
      for (int ts = 0; ts < 6; ts++) wr(map_addr(1, 0, p, ts), 8 + ts);
    for (int ts = 0; ts < 4; ts++) wr(map_addr(1, 1, 0, ts), 8 + ts);
    for (int ts = 0; ts < 4; ts++) wr(map_addr(1, 1, 1, ts), 8 + ts);
    for (int c = 0; c < 4; c++) begin
      wr(16'h1040 + c, 16'h0800 | (c << 8));
      wr(16'h1150 + c, 16'h0800 | (c << 8));
    end
    wr(16'h1044, 16'hCC00);
    wr(16'h1045, 16'hCD00);
    wr(16'h1144, 16'h40C0);
    wr(16'h1145, 16'h0D00);
    cfg_drops(1);
    wait_all();
    for (int c = 0; c < 6; c++) void'(tb.conn_add(16'h40 + c, (c * 97 + 11) % 783, 4));
    for (int c = 0; c < 4; c++) void'(tb.conn_add(16'h50 + c, (c * 97 + 311) % 783, 4));
    req(OP_VALIDATE, 0, 0, rs);
    wait_req(rs);
    before_c1(0, 9000.0);
    req(OP_SWAP, 0, 0, rs);
    wait_req(rs);
    tb.check(rs.got_status == ST_OK, "move SWAP refused");
    wait_swaps_done();
    wait_ns(70000.0);
    for (int q = 0; q < 2; q++) tb.played_flush(q);
    // every cell of the moved connections was played on one pad or the other
    for (int k = 0; k < 2; k++) begin
      int cid = 16'h44 + k;
      int lo = 1 << 30, hi = -1, n = 0;
      foreach (tb.played_seq[key]) if (((key >> 16) & 255) == cid) begin
        int sq = key & 16'hFFFF;
        if (sq < lo) lo = sq;
        if (sq > hi) hi = sq;
        n++;
      end
      missing[k] = (hi - lo + 1) - n;
      for (int sq = lo; sq <= hi && missing[k] > 0; sq++)
        if (!tb.played_seq.exists((cid << 16) | sq)) tb.note($sformatf("connection %02h cell %0d never played", cid, sq));
      tb.note($sformatf("connection %02h: cells %0d to %0d played, %0d missing, %0d on the West pad and %0d on the East pad",
                        cid, lo, hi, missing[k], tb.played_cells[0][4 + k], tb.played_cells[1][4 + k]));
      tb.check(missing[k] == 0, $sformatf("connection %02h lost %0d cells in the move", cid, missing[k]));
      tb.check(tb.played_cells[1][4 + k] > 10, $sformatf("East add channel %0d played only %0d cells after the move", 4 + k, tb.played_cells[1][4 + k]));
    end
    for (int c = 4; c < 6; c++)
      tb.check(tb.tm_h[1][0].filler_after_play[c] <= 48,
               $sformatf("East add channel %0d played %0d filler bytes after the move brought it in", c, tb.tm_h[1][0].filler_after_play[c]));
  endtask

  task automatic test_config();
    Req r;
    int v;
    // a table write and VALIDATE while the bring-up swap keeps the tables busy
    cfg_ring(0);
    cfg_owners();
    swap_cmd(r);
    tb.check(r.got_status == ST_OK, "SWAP refused with valid standby banks");
    cmd_want(OP_WRITE, 16'h1040, 16'h0900, ST_BUSY, r);
    cmd_want(OP_VALIDATE, 0, 0, ST_BUSY, r);
    rd(16'h0400);
    // every register group outside the tables, written and read back
    rd(0);
    rd(1);
    rd(3);
    for (int a = 4; a < 8; a++) rd(a);
    rd(16'h2108);
    wr(16'h2004, 16'h7FFF);
    rd(16'h2004);
    wr(16'h2004, 0);
    rd(16'h2008);
    wr(16'h3102, 16'h7F55);
    rd(16'h3102);
    wr(16'h3102, 16'h8052);
    wr(16'h3008, 6);
    wr(16'h3009, 9);
    wr(16'h300A, 3);
    rd(16'h3008);
    rd(16'h3009);
    rd(16'h300A);
    wr(16'h3008, 4);
    wr(16'h3009, 7);
    wr(16'h300A, 2);
    rd(16'h3013);
    wr(16'h3013, 16'h0300);
    rd(16'h3115);
    // IRQ status, mask and pin
    begin
      InCell c = tb.make_raw(2, 0);
      c.b[7] = c.b[7] ^ 8'h80;
      tb.in_q.push_back(c);
      tb.m_cnt[1]++;
      tb.irq_expect(IRQ_HEC, $realtime + 3000.0);
    end
    irq_clear_all(16'h00FF);
    tb.irq_expect(IRQ_HEC, 0.0);
    tb.irq_may |= IRQ_HEC;
    begin
      InCell c = tb.make_raw(2, 0);
      c.b[7] = c.b[7] ^ 8'h80;
      tb.in_q.push_back(c);
      tb.m_cnt[1]++;
    end
    rd(5);
    irq_read();
    wait_ns(1000.0);
    tb.check(irq === 1'b0, "irq high with IRQ_MASK clear");
    wr(3, IRQ_HEC | IRQ_DROP_OVF);
    wait_all();
    wait_ns(1000.0);
    tb.check(irq === 1'b1, "irq low with HEADER_ERROR set and unmasked");
    wr(3, IRQ_DROP_OVF);
    wait_all();
    wait_ns(1000.0);
    tb.check(irq === 1'b0, "irq high with HEADER_ERROR masked");
    wr(3, IRQ_HEC);
    wr(2, IRQ_HEC);
    wait_all();
    tb.irq_may &= ~IRQ_HEC;
    irq_read();
    wait_ns(1000.0);
    tb.check(irq === 1'b0, "irq high after HEADER_ERROR was cleared");
    // the tables, once set A is in service
    wait_swaps_done();
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 3; k++) begin
        wr(map_addr(1, k, p, 3 + 4 * p), 16'hFFFF);
        rd(map_addr(1, k, p, 3 + 4 * p));
        wr(map_addr(2, k, p, 7), 16'h0013 + k);
        rd(map_addr(2, k, p, 7));
        wr(map_addr(3, k, p, 11), 16'h0012 + k);
        rd(map_addr(3, k, p, 11));
        rd(map_addr(4, k, p, 2 + p));
      end
    wr(16'h0160, 16'hA5C3);
    wr(16'h0161, 16'h0001);
    rd(16'h0160);
    rd(16'h0161);
    wr(16'h0260, 16'h1234);
    rd(16'h0260);
    wr(16'h0361, 16'h8001);
    rd(16'h0361);
    rd(16'h0460);
    wr(16'h10A7, 16'hFFFF);
    rd(16'h10A7);
    wr(16'h11FF, 16'h4A5C);
    rd(16'h11FF);
    rd(16'h1240);
    rd(16'h13FF);
    // unused and read-only addresses, unknown opcodes
    foreach (bad_reads[i]) rd_want(bad_reads[i], ST_BAD_ADDRESS);
    foreach (bad_writes[i]) wr_want(bad_writes[i], 16'h0001, ST_BAD_ADDRESS);
    cmd_want(0, 16'h0000, 16'h1234, ST_BAD_OPCODE, r);
    cmd_want(6, 16'h0003, 16'h0001, ST_BAD_OPCODE, r);
    cmd_want(8'hFF, 16'h2000, 16'h8000, ST_BAD_OPCODE, r);
    wait_all();
    // the written tables go into service at the next frame, with the drop maps of
    // set A kept, so that the isolated nodes turn the pass timeslots to AIS
    for (int p = 0; p < 2; p++)
      for (int ts = 0; ts < 6; ts++) wr(map_addr(1, 0, p, ts), 8 + ts);
    swap_cmd(r);
    tb.check(r.got_status == ST_OK, "SWAP of the written tables refused");
    // more than four requests outstanding, with drop cells holding the replies back
    cfg_drops(1);
    wait_all();
    wait_ns(12000.0);
    for (int i = 0; i < 9; i++) r = tb.cfg_req(OP_READ, 16'h0000, 0, 1);
    // the host cannot tell which were discarded, so it waits for every pending reply
    wait_ns(40000.0);
    rd(4);
    wait_all();
    irq_read();
    tb.check(tb.m_cnt[0] > 0, "no request was discarded with nine sent back to back");
    wait_swaps_done();
    wait_ns(10000.0);
  endtask

  int bad_reads [$] = '{16'h0008, 16'h00FF, 16'h010C, 16'h011F, 16'h0162, 16'h01FF, 16'h0470, 16'h0500, 16'h1400,
                        16'h2006, 16'h2009, 16'h2200, 16'h3006, 16'h300B, 16'h3016, 16'h3200, 16'h8000, 16'hFFFF};
  int bad_writes [$] = '{16'h0000, 16'h0001, 16'h0004, 16'h0007, 16'h0008, 16'h0400, 16'h0461, 16'h1200, 16'h13FF,
                         16'h2008, 16'h2108, 16'h2006, 16'h300B, 16'h4000};

  function automatic Conn conn_of(int cid);
    foreach (tb.conns[i]) if (tb.conns[i].cid == cid) return tb.conns[i];
    return null;
  endfunction

  // An add cell of connection k cut short after len bytes: the chip discards it, and the
  // connection's next cell is then one ahead of the expected sequence number.
  task automatic cut_add_cell(Conn k, int len);
    InCell c = tb.make_add_cell(k.cid, k.seq, tb.conn_j1(k, k.seq));
    c.kind = 2;
    c.len = len;
    tb.in_q.push_back(c);
    tb.m_cnt[3]++;
    k.seq = (k.seq + 1) & 16'hFFFF;
  endtask

  task automatic test_cells();
    Req r;
    InCell c;
    Conn k;
    int  v;
    bringup(0, 0);
    tb.host_junk = 1;
    // unknown types, an idle cell with a good HEC and short cells
    for (int t = 4; t < 16; t += 5) begin
      tb.in_q.push_back(tb.make_raw(t, 0));
      tb.m_cnt[2]++;
    end
    tb.in_q.push_back(tb.make_raw(0, 0));
    for (int n = 20; n <= 40; n += 20) begin
      c = tb.make_raw(2, 0);
      c.len = n;
      tb.in_q.push_back(c);
      tb.m_cnt[3]++;
      rd(0);
    end
    // A cell of three bytes right behind a whole one, whose last bytes are still being
    // written when the next start cuts the short one.
    wait_all();
    tb.host_add_first = 0;
    rd(0);
    c = tb.make_raw(2, 0);
    c.len = 3;
    tb.in_q.push_back(c);
    tb.m_cnt[3]++;
    rd(1);
    wait_all();
    tb.host_add_first = 1;
    // a connection that names West channel 2, which another connection owns
    wr(16'h104F, 16'h0A00);
    wait_all();
    k = tb.conn_add(16'h4F, 100, 2);
    // add cells cut short early in the payload, midway and one byte before the end
    cut_add_cell(conn_of(16'h40), 22);
    cut_add_cell(conn_of(16'h50), 36);
    cut_add_cell(conn_of(16'h52), 55);
    // sequence numbers far ahead and behind: stored, no fill
    wait_ns(10000.0);
    conn_of(16'h43).seq += 40;
    // 259 ahead is far ahead, though its low byte alone is only 3 ahead
    conn_of(16'h44).seq += 259;
    // 13 ahead is one more than a fill covers
    conn_of(16'h41).seq += 13;
    // an add cell lost to a header error leaves one cell of ones, J1 right after it
    conn_of(16'h42).corrupt = 1;
    // four cells missing: four cells of ones
    conn_of(16'h45).seq += 4;
    // Twelve missing on a channel that holds a few cells: the cell and its fill do not
    // fit, and the next cell is stored as the expected one.
    conn_of(16'h53).seq += 12;
    wait_ns(12000.0);
    conn_of(16'h43).seq -= 9;
    wait_ns(10000.0);
    // the channel holds cells, so the cell and its twelve fill cells cannot fit in thirteen
    rd_wait(16'h3113, v);
    tb.check(v[9] === 1'b1, $sformatf("East add channel 3 status %04h, OVERFLOW not set by a cell twelve ahead", v));
    for (int a = 4; a < 8; a++) rd(a);
    irq_read();
    // the channels play every cell sent so far; they hold about five
    wait_ns(45000.0);
    wait_all();
    tb.host_junk = 0;
  endtask

  task automatic test_tsi();
    Req rs;
    Conn k [6], ke [5];
    int v;
    // East channel 5 is fed as a bridge of West connection 40 but not played
    cfg_ring(0);
    cfg_owners();
    wr(16'h3105, 16'h8040);
    wr(16'h1140, 16'h0D00);
    wr(map_addr(1, 1, 1, 5), 16);
    wr(16'h3108, 6);
    req(OP_VALIDATE, 0, 0, rs);
    req(OP_SWAP, 0, 0, rs);
    for (int c = 0; c < 6; c++) k[c] = tb.conn_add(16'h40 + c, (c * 97 + 11) % 783, 4);
    for (int c = 0; c < 5; c++) ke[c] = tb.conn_add(16'h50 + c, (c * 97 + 311) % 783, 4);
    wait_req(rs);
    wait_swaps_done();
    // the same set with East timeslot 5 on the bridged channel, ahead of the add cells
    tb.host_add_first = 0;
    wr(map_addr(1, 1, 1, 5), 8 + 5);
    for (int p = 0; p < 2; p++)
      for (int ts = 0; ts < 6; ts++) begin
        wr(map_addr(1, 0, p, ts), 8 + ts);
        if (p == 0 || ts < 5) wr(map_addr(1, 1, p, ts), 8 + ts);
      end
    for (int c = 0; c < 6; c++) wr(16'h1040 + c, 16'h0800 | (c << 8));
    for (int c = 0; c < 5; c++) wr(16'h1150 + c, 16'h0800 | (c << 8));
    wr(16'h1140, 16'h0D00);
    wait_all();
    tb.host_add_first = 1;
    irq_clear_all(IRQ_SWAP_DONE);
    // underrun and refill on West channel 1 and on every played East channel, whose
    // PREFILL of 6 takes some 46 us to run out
    k[1].on = 0;
    for (int c = 0; c < 5; c++) ke[c].on = 0;
    // overflow on West channel 3
    k[3].burst += 16;
    // West channel 4 fills up past FILL_HIGH
    k[4].burst += 4;
    wait_ns(50000.0);
    k[1].on = 1;
    k[1].t0 = $realtime;
    k[1].sent = 0;
    k[1].burst = 0;
    // West channel 5 runs low
    k[5].on = 0;
    wait_ns(15000.0);
    k[5].on = 1;
    k[5].t0 = $realtime;
    k[5].sent = 0;
    k[5].burst = 1;
    for (int c = 0; c < 5; c++) begin
      ke[c].on = 1;
      ke[c].t0 = $realtime;
      ke[c].sent = 0;
      ke[c].burst = 2;
    end
    tb.host_add_first = 0;
    rd(16'h3011);
    rd(16'h3013);
    irq_read();
    // the bridged channel comes into play with its newest PREFILL cells
    req(OP_VALIDATE, 0, 0, rs);
    req(OP_SWAP, 0, 0, rs);
    wait_req(rs);
    tb.host_add_first = 1;
    wait_swaps_done();
    // one more frame, past its H3, where every justification is checked
    wait_c1(0);
    wait_ns(45000.0);
    for (int c = 0; c < 6; c++) rd(16'h3010 + c);
    // each East channel that ran dry shows UNDERRUN until it is cleared
    for (int c = 0; c < 5; c++)
      tb.check(tb.chs_must[1][c][8], $sformatf("East add channel %0d was not seen to underrun", c));
    for (int c = 0; c < 6; c++) rd(16'h3110 + c);
    irq_read();
    wait_all();
    tb.check(tb.just_seen[0] > 0 && tb.just_seen[1] > 0, $sformatf("justifications seen: %0d negative, %0d positive",
                                                                 tb.just_seen[0], tb.just_seen[1]));
    tb.check(tb.tm_h[1][0].filler_after_play[5] <= 48,
             $sformatf("bridged East channel 5 played %0d filler bytes when it came into play", tb.tm_h[1][0].filler_after_play[5]));
  endtask

  // Every transmit timeslot passes, so that the bytes between a slip and the next C1 can
  // be checked without knowing where in the frame the refilled port resumed; timeslots
  // 0-5 of both ports are dropped and continue. The slips are placed in the middle of
  // row 8, where no zero byte is expected on either transmit port.
  task automatic test_slip();
    Req rv, rs;
    longint pass0 [2];
    real t1, t2;
    int  c1_n;
    for (int p = 0; p < 2; p++)
      for (int ts = 0; ts < 6; ts++) wr(map_addr(1, 0, p, ts), 16 + ts);
    req(OP_VALIDATE, 0, 0, rv);
    req(OP_SWAP, 0, 0, rs);
    wait_req(rs);
    wait_swaps_done();
    cfg_drops(1);
    irq_clear_all(IRQ_SWAP_DONE);
    // The East line clock runs 10 % fast for 240 cycles and gains 24, more than the
    // 13 cycles of pass-through latency: the East transmit FIFO runs dry and the West
    // one overflows, while both streams keep coming.
    wait_rx_pos(0, 8940);
    t1 = $realtime;
    line_fast[1] = 240;
    tb.tx_slip(0, t1, t1 + 4000.0);
    tb.tx_slip(1, t1, t1 + 4000.0);
    tb.irq_may |= IRQ_SLIP_E | IRQ_SLIP_W;
    tb.irq_expect(IRQ_SLIP_E | IRQ_SLIP_W, t1 + 5000.0);
    wait_ns(6000.0);
    irq_read();
    irq_clear_all(IRQ_SWAP_DONE);
    // A stall of 32 West line cycles in the next frame, 48 core cycles: the West
    // transmit FIFO overflows again, and the West stream pauses without being lost.
    // The East transmit frame runs alone from the first missing byte and takes the
    // stream up at the C1 that ends its first whole frame. Started at this byte, the
    // stall leaves the core clock at the phase where the West refill sends the most
    // zeros, REFILL_ZEROS.
    wait_rx_pos(0, 9162);
    t2 = $realtime;
    c1_n = tb.c1_count[0];
    line_stall_ns[0] = 32.0 * 12.86;
    tb.interrupt(0, t2, t2 + 33.0 * 12.86, 1);
    tb.tx_pause(1, t2);
    tb.tx_slip(0, t2, t2 + 3000.0);
    tb.irq_may |= IRQ_SLIP_W;
    tb.irq_expect(IRQ_SLIP_W, t2 + 3000.0);
    wait_ns(1000.0);
    tb.tx_resume(1);
    wait_ns(3000.0);
    irq_read();
    wait_c1_from(0, c1_n, 2);
    for (int q = 0; q < 2; q++) pass0[q] = tb.pass_port[q];
    wait_ns(15000.0);
    irq_read();
    for (int q = 0; q < 2; q++)
      tb.check(tb.pass_port[q] > pass0[q] + 800, $sformatf("%s transmit port: pass-through did not resume after the slips",
                                                         q ? "East" : "West"));
    tb.check(tb.tm_slips[0] == 2 && tb.tm_slips[1] == 1,
             $sformatf("transmit FIFO slips seen: West %0d, East %0d, expected 2 and 1", tb.tm_slips[0], tb.tm_slips[1]));
  endtask

  // Connection 40 owns channels 0-3 of both ports. Its active entries name channels
  // 0, 1 and 2 and its standby entries channel 3, so that every one of its cells is
  // written into eight channels; connection 44 owns channels 4 and 5 and names both.
  // Timeslots 0 and 4 of both ports play channels 0 and 4 and the others pass; the
  // West-fail profile plays channels 1 and 5 instead. Idle cells and requests fill
  // every free slot, the fabric starts a cell as late as it may once ready has
  // fallen, and a burst of add cells meets the connection table copy of a w_sf edge.
  task automatic test_ready();
    int low0, late0;
    Req rv, rs;
    Conn a, b;
    for (int p = 0; p < 2; p++) begin
      wr(map_addr(1, 1, p, 0), 8 + 0);
      wr(map_addr(1, 1, p, 4), 8 + 4);
      wr(map_addr(2, 1, p, 0), 8 + 1);
      wr(map_addr(2, 1, p, 4), 8 + 5);
      for (int c = 0; c < 6; c++) wr(16'h3000 + 256 * p + c, 16'h8000 | (c < 4 ? 16'h40 : 16'h44));
      wr(16'h1040 + 256 * p, 16'h089A);
      wr(16'h1044 + 256 * p, 16'h0CD0);
    end
    req(OP_VALIDATE, 0, 0, rv);
    req(OP_SWAP, 0, 0, rs);
    wait_req(rs);
    wait_swaps_done();
    for (int p = 0; p < 2; p++) wr(16'h1040 + 256 * p, 16'h0B00);
    wait_all();
    a = tb.conn_add(16'h40, 11, 5);
    b = tb.conn_add(16'h44, 397, 5);
    low0 = tb.ready_low_cycles;
    late0 = tb.host_starts_late;
    tb.host_greedy = 1;
    tb.host_late = 1;
    bg_reads = 1;
    fork
      begin
        while (bg_reads) begin
          if (tb.outstanding() < 4) void'(tb.cfg_req(OP_READ, 16'h0004 + (bg_count++ % 4), 0));
          @(posedge fab_in_clk);
        end
      end
    join_none
    wait_ns(60000.0);
    a.burst += 6;
    b.burst += 6;
    w_sf = 1;
    void'(tb.swap_new(1, $realtime, $realtime));
    tb.note("w_sf rising");
    wait_swaps_done();
    wait_ns(32000.0);
    bg_reads = 0;
    tb.host_greedy = 0;
    wait_all();
    for (int q = 0; q < 2; q++) tb.played_flush(q);
    tb.note($sformatf("fab_in_ready was low for %0d fabric cycles, %0d cells started on the slowest allowed reaction",
                      tb.ready_low_cycles - low0, tb.host_starts_late - late0));
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 6; c++)
        if (c != 2 && c != 3)
          tb.check(tb.played_cells[p][c] >= 3, $sformatf("%s add channel %0d played only %0d cells", p ? "East" : "West", c,
                                                         tb.played_cells[p][c]));
  endtask

  // PROTECTION ON BOTH RINGS
  // Connection A works on West timeslot 0 and is protected on East timeslot 0; B works
  // on East timeslot 1 and is protected on West timeslot 1. Each timeslot plays the add
  // channel of its own number, which the connection of that number owns on both ports.
  localparam int CID_A = 16'h2A, CID_B = 16'h2B;

  // entries with the working destination in use, [port][connection]
  int prot_entry [2][2] = '{'{16'h0808, 16'h0009}, '{16'h0080, 16'h0990}};

  function automatic int prot_cid(int k);
    return k ? CID_B : CID_A;
  endfunction

  // transmit source of timeslots 0 and 1 for state 0 working, 1 West-fail, 2 East-fail
  function automatic int prot_source(int state, int port, int ts);
    bit add = state == 0 ? port == ts : state == 1 ? port == 1 : port == 0;
    return add ? 8 + ts : 16;
  endfunction

  task automatic prot_maps(int page, int state);
    for (int p = 0; p < 2; p++)
      for (int ts = 0; ts < 2; ts++) wr(map_addr(page, 1, p, ts), prot_source(state, p, ts));
  endtask

  task automatic prot_tables();
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 2; k++) wr(16'h1000 + 256 * p + prot_cid(k), prot_entry[p][k]);
  endtask

  task automatic prot_active_check(int state, string when);
    int v;
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 2; k++) begin
        int want = prot_entry[p][k] | (state << 14);
        rd_wait(16'h1200 + 256 * p + prot_cid(k), v);
        tb.check(v == want, $sformatf("%s: active %s entry of connection %s reads %04h, expected %04h", when,
                                      p ? "East" : "West", k ? "B" : "A", v, want));
      end
  endtask

  // Cells of connection k played on port q, channel c, whose sequence numbers are at
  // least from after the connection's first: how many, the highest offset, and how many
  // are missing below it.
  function automatic int played_gaps(int q, int c, Conn k, int from, output int n, output int hi);
    int lo = 1 << 30;
    n = 0;
    hi = -1;
    foreach (tb.played_on[v]) begin
      int off = (v - k.seq0) & 16'hFFFF;
      if (((v >> 28) & 1) != q || ((v >> 24) & 7) != c || ((v >> 16) & 255) != k.cid || off < from) continue;
      if (off < lo) lo = off;
      if (off > hi) hi = off;
      n++;
    end
    return n == 0 ? 0 : hi - lo + 1 - n;
  endfunction

  function automatic int next_offset(Conn k);
    return (k.seq - k.seq0) & 16'hFFFF;
  endfunction

  // Add channel status flags must be clear; the run clears them before each swap.
  task automatic no_underrun(int p, int c, string when);
    int v;
    rd_wait(16'h3010 + 256 * p + c, v);
    tb.check(v[8] == 1'b0, $sformatf("%s add channel %0d status %04h %s: UNDERRUN set", p ? "East" : "West", c, v, when));
  endtask

  task automatic test_protect_both();
    Req r;
    Conn a, b;
    int  v, n, hi, missing, from_a, from_b, east_a0;
    for (int p = 0; p < 2; p++) begin
      wr(16'h3000 + 256 * p, 16'h8000 | CID_A);
      wr(16'h3001 + 256 * p, 16'h8000 | CID_B);
    end
    prot_tables();
    prot_maps(1, 0);
    prot_maps(2, 1);
    prot_maps(3, 2);
    swap_cmd(r);
    tb.check(r.got_status == ST_OK, "bring-up SWAP refused");
    wait_swaps_done();
    a = tb.conn_add(CID_A, 11, 4);
    b = tb.conn_add(CID_B, 400, 4);
    wait_ns(80000.0);

    // protection channels fed from set-up, not played
    rd_wait(16'h3110, v);
    tb.check(v[3:0] == tb.m_prefill[1], $sformatf("East add channel 0, A's West-fail destination, holds %0d cells, expected PREFILL %0d",
                                                 v[3:0], tb.m_prefill[1]));
    rd_wait(16'h3011, v);
    tb.check(v[3:0] == tb.m_prefill[0], $sformatf("West add channel 1, B's East-fail destination, holds %0d cells, expected PREFILL %0d",
                                                 v[3:0], tb.m_prefill[0]));
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 2; c++) wr(16'h3010 + 256 * p + c, 16'h0300);
    irq_clear_all(IRQ_SWAP_DONE);

    // West ring fails
    tb.played_flush(1);
    east_a0 = tb.played_cells[1][0];
    w_sf = 1;
    void'(tb.swap_new(1, $realtime, $realtime));
    tb.note("w_sf rising");
    wait_swaps_done();
    prot_active_check(1, "after the w_sf swap");
    cmd_want(OP_SWAP, 0, 0, ST_REFUSED, r);
    wait_ns(60000.0);
    for (int q = 0; q < 2; q++) tb.played_flush(q);
    tb.note($sformatf("A played %0d cells on East timeslot 0 after the w_sf swap", tb.played_cells[1][0] - east_a0));
    tb.check(tb.played_cells[1][0] - east_a0 >= 5, $sformatf("A played %0d cells on East timeslot 0 in the 60 us after the w_sf swap",
                                                            tb.played_cells[1][0] - east_a0));
    tb.check(tb.tm_h[1][0].filler_after_play[0] <= 48,
             $sformatf("East add channel 0 played %0d filler bytes when the w_sf swap brought A in", tb.tm_h[1][0].filler_after_play[0]));
    no_underrun(1, 0, "after A moved to East");
    no_underrun(1, 1, "after the w_sf swap, B staying on East");

    // West ring repaired, working set back by command
    w_sf = 0;
    tb.note("w_sf falling");
    prot_maps(1, 0);
    prot_tables();
    cmd_want(OP_SWAP, 0, 0, ST_REFUSED, r);
    wait_all();
    swap_cmd(r);
    tb.check(r.got_status == ST_OK, "SWAP back to the working set refused after VALIDATE");
    wait_swaps_done();
    prot_active_check(0, "after the return to the working set");
    wait_ns(30000.0);
    from_a = next_offset(a);
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 2; c++) wr(16'h3010 + 256 * p + c, 16'h0300);
    irq_clear_all(IRQ_SWAP_DONE);
    wait_ns(20000.0);

    // East ring fails
    e_sf = 1;
    void'(tb.swap_new(2, $realtime, $realtime));
    tb.note("e_sf rising");
    wait_swaps_done();
    prot_active_check(2, "after the e_sf swap");
    from_b = next_offset(b);
    wait_ns(80000.0);
    for (int q = 0; q < 2; q++) tb.played_flush(q);
    tb.check(tb.tm_h[0][0].filler_after_play[1] <= 48,
             $sformatf("West add channel 1 played %0d filler bytes when the e_sf swap brought B in", tb.tm_h[0][0].filler_after_play[1]));
    no_underrun(0, 1, "after B moved to West");
    no_underrun(0, 0, "after the e_sf swap, A staying on West");

    // B on West from the e_sf swap on
    missing = played_gaps(0, 1, b, from_b, n, hi);
    tb.note($sformatf("B on West timeslot 1 after the e_sf swap: %0d cells, %0d missing", n, missing));
    tb.check(n >= 5 && missing == 0, $sformatf("B played %0d cells on West timeslot 1 after the e_sf swap, %0d of them missing", n, missing));
    // B on East from set-up to the e_sf swap, through the w_sf swap and back
    missing = played_gaps(1, 1, b, 0, n, hi);
    tb.note($sformatf("B on East timeslot 1: %0d cells, %0d missing, up to offset %0d", n, missing, hi));
    tb.check(n >= 40 && missing == 0, $sformatf("B played %0d cells on East timeslot 1 up to the e_sf swap, %0d missing", n, missing));
    // at the flip the channel held at most FILL_HIGH cells, and one more was on its way
    tb.check(hi >= from_b - tb.m_fill_high[1] - 1, $sformatf("B left East timeslot 1 at offset %0d, before the e_sf swap at offset %0d",
                                                            hi, from_b));
    // A on East while the West ring was down
    missing = played_gaps(1, 0, a, 0, n, hi);
    tb.note($sformatf("A on East timeslot 0: %0d cells, %0d missing", n, missing));
    tb.check(missing == 0, $sformatf("A missed %0d cells on East timeslot 0 while the West ring was down", missing));
    // A on West from the return on, through the e_sf swap
    missing = played_gaps(0, 0, a, from_a, n, hi);
    tb.note($sformatf("A on West timeslot 0 after the return: %0d cells, %0d missing", n, missing));
    tb.check(n >= 12 && missing == 0, $sformatf("A played %0d cells on West timeslot 0 after the return, %0d missing", n, missing));
    irq_read();
  endtask

  // FAIL EDGE BEFORE A FRAME BOUNDARY
  // Connection A works on West timeslot 0 from West channel 0, and its East entry names
  // East channel 0 as West-fail destination, which no map plays until the West-fail
  // profile is in service. Nothing is bridged: no standby entry names a channel.
  task automatic test_sf_edge();
    Req r;
    Conn a;
    Swap s;
    int  v, n, hi, missing, from_a;
    real t_edge;
    wr(16'h3000, 16'h8000 | CID_A);
    wr(16'h3100, 16'h8000 | CID_A);
    wr(16'h1000 + CID_A, 16'h0800);
    wr(16'h1100 + CID_A, 16'h0080);
    wr(map_addr(1, 1, 0, 0), 8);
    wr(map_addr(1, 1, 1, 0), 16);
    wr(map_addr(2, 1, 0, 0), 16);
    wr(map_addr(2, 1, 1, 0), 8);
    swap_cmd(r);
    tb.check(r.got_status == ST_OK, "bring-up SWAP refused");
    wait_swaps_done();
    a = tb.conn_add(CID_A, 11, 4);
    wait_ns(60000.0);
    rd_wait(16'h3110, v);
    tb.check(v[3:0] == tb.m_prefill[1], $sformatf("East add channel 0 holds %0d cells before the w_sf edge, expected PREFILL %0d",
                                                 v[3:0], tb.m_prefill[1]));
    wr(16'h3110, 16'h0300);
    irq_clear_all(IRQ_SWAP_DONE);

    // The East transmit map flips at the West receive C1. The copy takes about 2.2 us,
    // so that C1 is the first with the West-fail profile.
    before_c1(0, 3000.0);
    t_edge = $realtime;
    w_sf = 1;
    s = tb.swap_new(1, t_edge, t_edge);
    tb.note("w_sf rising 3 us before the West receive C1");
    from_a = next_offset(a);
    wait_swaps_done();
    tb.check(s.flip[0] >= 0.0 && s.flip[0] - t_edge < 4000.0,
             $sformatf("East transmit map flipped at the West receive C1 of %0.3f us, %0.1f us after the w_sf edge; expected the C1 3 us after it",
                       s.flip[0] / 1000.0, (s.flip[0] - t_edge) / 1000.0));
    rd_wait(16'h1200 + CID_A, v);
    tb.check(v == 16'h4800, $sformatf("active West entry of A reads %04h after the w_sf swap, expected 4800", v));
    rd_wait(16'h1300 + CID_A, v);
    tb.check(v == 16'h4080, $sformatf("active East entry of A reads %04h after the w_sf swap, expected 4080", v));
    for (int p = 0; p < 2; p++) rd(map_addr(4, 1, p, 0));
    rd(1);
    cmd_want(OP_SWAP, 0, 0, ST_REFUSED, r);
    rd(16'h3010);
    wait_ns(70000.0);
    for (int q = 0; q < 2; q++) tb.played_flush(q);

    // the protection channel plays without a gap from the flip on
    missing = played_gaps(1, 0, a, from_a, n, hi);
    tb.note($sformatf("A on East timeslot 0 after the flip: %0d cells sent after the edge played, %0d missing, %0d filler bytes before the first",
                      n, missing, tb.tm_h[1][0].filler_after_play[0]));
    tb.check(n >= 5 && missing == 0, $sformatf("A played %0d of its cells sent after the w_sf edge on East timeslot 0, %0d missing", n, missing));
    tb.check(tb.tm_h[1][0].filler_after_play[0] <= 48,
             $sformatf("East add channel 0 played %0d filler bytes when the flip brought it in", tb.tm_h[1][0].filler_after_play[0]));
    rd_wait(16'h3110, v);
    tb.check(v[8] == 1'b0 && v[10] == 1'b1, $sformatf("East add channel 0 status %04h after the flip, expected playing and no UNDERRUN", v));
    irq_read();
  endtask

  // INGRESS BACKPRESSURE
  // The core drains the ingress FIFO faster than the link fills it, except while it
  // clears its connection tables after a core reset, about 256 cycles in which no
  // ingress entry is read. Requests sent back to back from the rise of fab_in_ready
  // then fill the FIFO past its threshold, outside any reset.
  bit  ready_watch = 0;
  int  ready_falls = 0;
  real ready_low_t = -1.0, ready_low_max = 0.0;

  always @(negedge fab_in_clk)
    if (ready_watch) begin
      if (fab_in_ready !== 1'b1 && ready_low_t < 0.0) begin
        ready_falls++;
        ready_low_t = $realtime;
        tb.note("fab_in_ready fell");
      end else if (fab_in_ready === 1'b1 && ready_low_t >= 0.0) begin
        if ($realtime - ready_low_t > ready_low_max) ready_low_max = $realtime - ready_low_t;
        tb.note($sformatf("fab_in_ready rose after %0.0f ns", $realtime - ready_low_t));
        ready_low_t = -1.0;
      end
    end

  int bp_addr [4] = '{16'h0000, 16'h0003, 16'h3008, 16'h3109};
  int bp_want [4] = '{16'h0ADA, 16'h0000, 4, 7};

  task automatic test_backpressure();
    Req r, rq [4];
    InCell c;
    real t_fall, t_rise;
    int  v, late0, blind0, c1_n;
    longint pass0;
    bringup(0, 1);
    irq_clear_all(IRQ_SWAP_DONE);
    core_reset_start(r, t_fall);

    // four requests, a short cell, a cell with a wrong HEC and one of an unknown type,
    // queued before ready rises and past the fabric's reaction to its fall
    rq[0] = tb.cfg_req(OP_READ, bp_addr[0], 0);
    // Ready falls 11 cycles after the start of the short cell, so the request that cuts
    // it at byte 16 starts 5 edges after the fall, inside the fabric's 8-edge reaction.
    c = tb.make_raw(2, 0);
    c.len = 16;
    tb.in_q.push_back(c);
    tb.m_cnt[3]++;
    rq[1] = tb.cfg_req(OP_READ, bp_addr[1], 0);
    c = tb.make_raw(2, 0);
    c.b[7] = c.b[7] ^ 8'h02;
    tb.in_q.push_back(c);
    tb.m_cnt[1]++;
    rq[2] = tb.cfg_req(OP_READ, bp_addr[2], 0);
    tb.in_q.push_back(tb.make_raw(9, 0));
    tb.m_cnt[2]++;
    rq[3] = tb.cfg_req(OP_READ, bp_addr[3], 0);
    tb.in_q_first = 1;
    tb.host_late = 1;
    late0 = tb.host_starts_late;
    blind0 = tb.host_starts_blind;
    core_reset_end(r, t_fall, t_rise);
    ready_watch = 1;
    c1_n = tb.c1_count[0];
    tb.irq_expect(IRQ_HEC, t_rise + 6000.0);
    foreach (rq[i]) wait_req(rq[i]);
    wait_ns(2000.0);
    ready_watch = 0;
    tb.host_late = 0;

    tb.note($sformatf("fab_in_ready fell %0d times after the reset, low for at most %0.0f ns; %0d cells started after it fell",
                      ready_falls, ready_low_max, tb.host_starts_late - late0));
    tb.check(ready_falls > 0, "fab_in_ready never fell while the core cleared its connection tables after the reset");
    tb.check(tb.host_starts_late > late0, "no cell started after fab_in_ready fell, the fabric's late reaction was not exercised");
    tb.check(tb.host_starts_blind == blind0, "bench: a cell started with fab_in_ready low at the last 8 edges");
    tb.check(ready_low_t < 0.0 && fab_in_ready === 1'b1, "fab_in_ready still low with the burst over");
    // clearing takes about 2.2 us and the core then drains the 120 entries in about 1 us
    tb.check(ready_low_max <= 4000.0, $sformatf("fab_in_ready stayed low for %0.0f ns with no reset", ready_low_max));
    foreach (rq[i])
      tb.check(rq[i].got_status == ST_OK && rq[i].got_data == bp_want[i],
               $sformatf("request for %04h behind the reset answered with status %0d data %04h, expected OK and %04h", bp_addr[i],
                         rq[i].got_status, rq[i].got_data, bp_want[i]));
    for (int a = 4; a < 8; a++) begin
      rd_wait(a, v);
      tb.check(v == tb.m_cnt[a - 4], $sformatf("counter %04h reads %0d after the backpressure, expected %0d", a, v, tb.m_cnt[a - 4]));
    end
    irq_read();
    foreach (reset_regs[i]) rd(reset_regs[i]);
    wait_all();

    // both streams are taken up again at their second C1 after the reset
    wait_c1_from(0, c1_n, 2);
    pass0 = tb.pass_checked;
    wait_ns(20000.0);
    tb.check(tb.pass_checked > pass0 + 1000, "pass-through did not resume after the core reset");
  endtask

  // LINE CLOCK STALL
  task automatic wait_tx_frame(int q, int f);
    while (tb.tm_frame[q] < f) @(posedge core_clk);
  endtask

  // The receive clock of port p stops for some cycles in mid-frame, and its forwarded
  // transmit clock with it. The transmit port p may slip in the frame of the stall or
  // the next one, so those two go unchecked. The frame after may still carry AIS, but
  // every byte it passes must be within the latency bound, and the two after that must
  // pass.
  //
  // The opposite transmit port sees its stream pause and realigns about two frames
  // later. It is not checked until then, because a pause shorter than 16 cycles puts
  // its old-phase C1 so close behind the receive C1 that the model takes it as aligned.
  task automatic line_stall(int p, int cycles);
    string port = p ? "East" : "West";
    real t;
    int  f;
    longint pass0;
    tb.lat_seen[p] = 0.0;
    wait_rx_pos(p, 4321);
    tb.note($sformatf("%s line clock stops for %0d cycles, %s-to-%s pass-through was %0.0f line cycles", port, cycles,
                      p ? "West" : "East", port, tb.lat_seen[p]));
    t = $realtime;
    f = tb.tm_frame[p];
    line_stall_ns[p] = cycles * 12.86;
    tb.interrupt(p, t, t + (cycles + 1) * 12.86, 1);
    tb.tx_pause(1 - p, t);
    tb.tx_disturb(1 - p, t, 0);
    tb.tm_dist_until[1 - p] = t + 2.2 * FRAME_NS;
    tb.tx_disturb(p, t, 0);
    tb.tm_dist_more[p] = 1;
    tb.irq_may |= p ? IRQ_SLIP_E : IRQ_SLIP_W;
    wait_ns((cycles + 2) * 12.86 + 500.0);
    tb.tx_resume(1 - p);

    wait_tx_frame(p, f + 1);
    tb.tm_either[p] = 1;

    // AIS or pass within the bound, then pass only
    wait_tx_frame(p, f + 2);
    tb.check(tb.tm_c1_lat[p] >= 1 && tb.tm_c1_lat[p] <= 13,
             $sformatf("%s transmit C1 of the second frame after the stall left %0d line cycles after the %s receive C1, at most 13 allowed",
                       port, tb.tm_c1_lat[p], p ? "West" : "East"));
    tb.lat_seen[p] = 0.0;
    wait_tx_frame(p, f + 3);
    pass0 = tb.pass_port[p];
    wait_tx_frame(p, f + 5);
    tb.note($sformatf("%s transmit port: pass-through of %0.0f line cycles at most in the three frames from the second after the stall",
                      port, tb.lat_seen[p]));
    tb.check(tb.pass_port[p] > pass0 + 10000,
             $sformatf("%s transmit port passed only %0d bytes in the two frames from the third after a stall of %0d cycles",
                       port, tb.pass_port[p] - pass0, cycles));
    tb.check(tb.lat_seen[p] <= 13.0, $sformatf("%s transmit port: pass-through of %0.0f line cycles after a stall of %0d cycles",
                                               port, tb.lat_seen[p], cycles));
  endtask

  task automatic test_stall();
    wait_c1(0, 3);
    line_stall(1, 7);
    line_stall(0, 9);
    irq_read();
  endtask

  // REPLIES UNDER DROP OVERLOAD
  // Every timeslot of both ports is dropped and continued into drop channel 0, 391.5
  // cells a frame against 223 slots, so the drop buffers never empty. A reply that is
  // ready may wait for at most three drop cells besides the one under way. The time
  // from a request to its reply on an idle link gives the core's share.
  task automatic test_reply_overload();
    Req  r, rs;
    Req  busy [$];
    real idle_lat = 0.0, bound, t_off;
    int  idle0, drop0, reply0;
    for (int i = 0; i < 4; i++) begin
      req(i < 2 ? OP_READ : OP_WRITE, i < 2 ? 0 : 3, 0, r);
      wait_req(r);
      if (r.t_reply - r.t_end > idle_lat) idle_lat = r.t_reply - r.t_end;
    end
    bound = idle_lat + 65.0 * 56.0 * 10.0;
    tb.note($sformatf("reply %0.0f ns after its request on an idle link, allowed %0.0f ns under overload", idle_lat, bound));

    for (int p = 0; p < 2; p++)
      for (int ts = 0; ts < 12; ts++) wr(map_addr(1, 0, p, ts), 16);
    wr(16'h2000, 16'h8001);
    wr(16'h2100, 16'h8002);
    wait_all();
    for (int p = 0; p < 2; p++) begin
      tb.drop_ovf_may[p] = 1;
      tb.dch[p][0].ovf_until = 1.0e18;
    end
    tb.irq_may |= IRQ_DROP_OVF;
    swap_cmd(rs);
    tb.check(rs.got_status == ST_OK, "overload SWAP refused");
    wait_swaps_done();
    wait_ns(30000.0);
    idle0 = tb.eg_types[0];
    reply0 = tb.eg_types[3];
    wait_ns(10000.0);
    tb.check(tb.eg_types[0] == idle0 && tb.eg_types[3] == reply0,
             $sformatf("egress not overloaded: %0d idle and %0d reply cells in 10 us", tb.eg_types[0] - idle0,
                       tb.eg_types[3] - reply0));

    // two reads and a write that stops the West channel, each once the one before has its reply
    for (int i = 0; i < 3; i++) begin
      real t0;
      string what = "READ";
      if (i == 2) begin
        what = "WRITE";
        tb.drop_off_t[0][0] = $realtime;
      end
      drop0 = tb.eg_types[1];
      req(i == 2 ? OP_WRITE : OP_READ, i == 0 ? 16'h0000 : 16'h2000, 0, r);
      r.want_status = ST_OK;
      while (!r.sent) @(posedge fab_in_clk);
      t0 = r.t_end;
      while (!r.answered && $realtime < t0 + bound + 20000.0) @(posedge fab_in_clk);
      if (r.answered) begin
        tb.note($sformatf("%s %04h answered %0.0f ns after the request, behind %0d drop cells", what, r.addr, r.t_reply - t0,
                          tb.eg_types[1] - drop0));
        tb.check(r.t_reply - t0 <= bound, $sformatf("%s %04h under drop overload answered after %0.0f ns and %0d drop cells, limit %0.0f ns",
                                                    what, r.addr, r.t_reply - t0, tb.eg_types[1] - drop0, bound));
      end else begin
        tb.fail($sformatf("%s %04h under drop overload not answered in %0.1f us, %0d drop cells left meanwhile", what, r.addr,
                          ($realtime - t0) / 1000.0, tb.eg_types[1] - drop0));
        busy.push_back(r);
      end
    end

    // East off too, then every late reply must still come, in order
    tb.drop_off_t[1][0] = $realtime;
    wr(16'h2100, 0);
    wait_all();
    foreach (busy[i]) tb.note($sformatf("late reply to tag %0d after %0.1f us", busy[i].tag, (busy[i].t_reply - busy[i].t_end) / 1000.0));
    t_off = $realtime + 6000.0;
    for (int p = 0; p < 2; p++) tb.dch[p][0].ovf_until = t_off;
    tb.irq_expect(IRQ_DROP_OVF, $realtime);
    wait_ns(8000.0);
    irq_read();
  endtask

  // MOVE ONTO A CHANNEL FED AHEAD
  // Connection cid owns add channels a and b of port p. Timeslot ts plays a, and the
  // standby bank moves the timeslot and the working destination to b, which the
  // standby entry feeds from then on. The SPE bytes of the timeslot must run on across
  // the flip without a byte skipped, repeated or replaced by filler.
  function automatic string stream_check(int p, int ts, Conn k, output int n_checked);
    logic [7:0] s [$];
    int  base = k.seq0;
    int  pos = -1;
    int  n = tb.cap_d[p].size();
    string where = $sformatf("%s timeslot %0d", p ? "East" : "West", ts);
    n_checked = 0;
    for (int sq = 0; sq < k.sent; sq++)
      for (int i = 0; i < 48; i++) s.push_back(tb.add_payload(k.cid, (base + sq) & 16'hFFFF, i));
    for (int j = 0; j + 8 <= n; j++) begin
      if (pos >= 0) begin
        if (pos < s.size() && tb.cap_d[p][j] == s[pos]) begin
          pos++;
          n_checked++;
          continue;
        end
      end
      // find the stream again from eight bytes
      begin
        int at = -1;
        for (int x = 0; x + 8 <= s.size() && at < 0; x++) begin
          bit m = 1;
          for (int b = 0; b < 8 && m; b++) if (tb.cap_d[p][j + b] != s[x + b]) m = 0;
          if (m) at = x;
        end
        if (pos < 0 && at >= 0) begin
          pos = at + 1;
          n_checked++;
          continue;
        end
        if (pos < 0) continue;
        if (at < 0)
          return $sformatf("%s at %0.3f us: byte %02h after byte %0d of cell seq %0d is no byte of connection %02h",
                           where, tb.cap_t[p][j] / 1000.0, tb.cap_d[p][j], (pos - 1) % 48, (base + (pos - 1) / 48) & 16'hFFFF, k.cid);
        return $sformatf("%s at %0.3f us: byte %0d of cell seq %0d follows byte %0d of cell seq %0d, %0d bytes %s",
                         where, tb.cap_t[p][j] / 1000.0, at % 48, (base + at / 48) & 16'hFFFF, (pos - 1) % 48,
                         (base + (pos - 1) / 48) & 16'hFFFF, at > pos ? at - pos : pos - at,
                         at > pos ? "skipped" : "sent twice");
      end
    end
    return pos < 0 ? $sformatf("%s: connection %02h never found", where, k.cid) : "";
  endfunction

  task automatic test_move_fed();
    int  cid [2] = '{16'h61, 16'h72};
    int  ch_a [2] = '{1, 2};
    int  ch_b [2] = '{4, 3};
    int  ts [2] = '{2, 9};
    Conn k [2];
    Req  rs;
    for (int p = 0; p < 2; p++) begin
      wr(16'h3000 + 256 * p + ch_a[p], 16'h8000 | cid[p]);
      wr(16'h3000 + 256 * p + ch_b[p], 16'h8000 | cid[p]);
      wr(map_addr(1, 1, p, ts[p]), 8 + ch_a[p]);
      wr(16'h1000 + 256 * p + cid[p], 16'h0800 | (ch_a[p] << 8));
    end
    swap_cmd(rs);
    tb.check(rs.got_status == ST_OK, "move SWAP refused");
    wait_swaps_done();
    for (int p = 0; p < 2; p++) k[p] = tb.conn_add(cid[p], 100 + 300 * p, 4);
    wait_ns(3.0 * FRAME_NS);

    for (int p = 0; p < 2; p++) begin
      wr(map_addr(1, 1, p, ts[p]), 8 + ch_b[p]);
      wr(16'h1000 + 256 * p + cid[p], 16'h0800 | (ch_b[p] << 8));
    end
    wait_all();
    wait_ns(150000.0);

    for (int p = 0; p < 2; p++) begin
      tb.cap_d[p].delete();
      tb.cap_t[p].delete();
      tb.cap_ts[p] = ts[p];
    end
    swap_cmd(rs);
    tb.check(rs.got_status == ST_OK, "move SWAP refused");
    wait_swaps_done();
    wait_ns(60000.0);
    for (int p = 0; p < 2; p++) begin
      int n;
      string m = stream_check(p, ts[p], k[p], n);
      tb.cap_ts[p] = -1;
      tb.note($sformatf("%s timeslot %0d: %0d bytes followed across the move from channel %0d to %0d", p ? "East" : "West", ts[p],
                        n, ch_a[p], ch_b[p]));
      if (m != "") tb.fail(m);
      else tb.check(n > 300, $sformatf("%s timeslot %0d: only %0d bytes of connection %02h followed", p ? "East" : "West", ts[p], n,
                                   cid[p]));
    end
  endtask

  // MOVE ONTO A CHANNEL FED AGAIN
  // As above, but the standby entry stops feeding channel b for some 150 us and then
  // names it again. The first cell b takes back is more than 12 ahead, so b restarts
  // its count from that cell, and the swap is timed so that the flip falls while a
  // plays it.
  function automatic bit stream_locate(int p, Conn k, int j, output int seq, output int idx);
    for (int back = 1; back <= 32; back++) begin
      int sq = (k.seq - back) & 16'hFFFF;
      for (int i = 0; i < 48; i++) begin
        bit m = j >= 7;
        for (int b = 0; b < 8 && m; b++) begin
          int at = i - b;
          logic [7:0] e = at < 0 ? tb.add_payload(k.cid, (sq - 1) & 16'hFFFF, at + 48) : tb.add_payload(k.cid, sq, at);
          if (tb.cap_d[p][j - b] != e) m = 0;
        end
        if (m) begin
          seq = sq;
          idx = i;
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic real cell_sent_at(Conn k, int seq);
    int n = (seq - k.seq0) & 16'hFFFF;
    return k.t0 + (n - k.burst + 1) * CELL_NS / k.rate;
  endfunction

  function automatic real next_tx_c1(int p, real t);
    real c = tb.tm_c1_hist[p][tb.tm_c1_hist[p].size() - 1];
    while (c < t) c += FRAME_NS;
    return c;
  endfunction

  // The write goes out once cell seq - 1 is past the ingress, so that seq is the first
  // cell the restored entry steers to the channel.
  task automatic refeed(int p, Conn k, int addr, int data, int seq);
    Req  r;
    real t_end;
    if (cell_sent_at(k, seq - 1) - 2000.0 > $realtime) wait_ns(cell_sent_at(k, seq - 1) - 2000.0 - $realtime);
    while (k.seq != seq && ((k.seq - seq) & 16'h8000) != 0) @(posedge fab_in_clk);
    tb.check(k.seq == seq, $sformatf("%s: cell seq %0d left the fabric before the entry was written again", p ? "East" : "West", seq));
    wait_ns(INGRESS_NS);
    req(OP_WRITE, addr, data, r);
    while (!r.sent) @(posedge fab_in_clk);
    t_end = r.t_end;
    while (k.seq == seq) @(posedge fab_in_clk);
    tb.check($realtime - t_end > 2000.0, $sformatf("%s: entry written only %0.3f us before cell seq %0d", p ? "East" : "West",
                                               ($realtime - t_end) / 1000.0, seq));
  endtask

  task automatic test_move_refed();
    int  cid [2] = '{16'h35, 16'h4A};
    int  ch_a [2] = '{0, 3};
    int  ch_b [2] = '{5, 1};
    int  ts [2] = '{6, 10};
    Conn k [2];
    Req  rs;
    int  seq_ref [2], idx_ref [2], seq_cut [2], first [2], pos [2];
    real c1_ref [2], t_target [2], t_write [2];
    real t_cut, t_swap;
    bit  found = 0;

    // a plays, b follows
    for (int p = 0; p < 2; p++) begin
      wr(16'h3000 + 256 * p + ch_a[p], 16'h8000 | cid[p]);
      wr(16'h3000 + 256 * p + ch_b[p], 16'h8000 | cid[p]);
      wr(map_addr(1, 1, p, ts[p]), 8 + ch_a[p]);
      wr(16'h1000 + 256 * p + cid[p], 16'h0800 | (ch_a[p] << 8));
    end
    swap_cmd(rs);
    tb.check(rs.got_status == ST_OK, "move SWAP refused");
    wait_swaps_done();
    for (int p = 0; p < 2; p++) k[p] = tb.conn_add(cid[p], 311 + 250 * p, 4);
    for (int p = 0; p < 2; p++) begin
      wr(map_addr(1, 1, p, ts[p]), 8 + ch_b[p]);
      wr(16'h1000 + 256 * p + cid[p], 16'h0800 | (ch_b[p] << 8));
    end
    wait_all();
    wait_ns(3.0 * FRAME_NS);

    // Three more cells put channel a some 23 us further ahead of the fabric. This leaves
    // room for VALIDATE and SWAP between the write and the flip.
    for (int p = 0; p < 2; p++) k[p].burst += 3;
    wait_ns(2.0 * FRAME_NS);
    for (int p = 0; p < 2; p++) begin
      tb.cap_d[p].delete();
      tb.cap_t[p].delete();
      tb.cap_ts[p] = ts[p];
    end
    wait_ns(FRAME_NS);

    // plan
    // The position of a at a transmit C1 is taken from the last C1 seen, with 783
    // bytes a frame, and the flip is aimed at a frame where both ports are inside a cell.
    for (int p = 0; p < 2; p++) begin
      int j = -1;
      c1_ref[p] = tb.tm_c1_hist[p][tb.tm_c1_hist[p].size() - 1];
      foreach (tb.cap_t[p][i]) if (tb.cap_t[p][i] < c1_ref[p]) j = i;
      if (!stream_locate(p, k[p], j, seq_ref[p], idx_ref[p])) begin
        tb.fail($sformatf("%s timeslot %0d: add channel %0d plays no cell of connection %02h", p ? "East" : "West", ts[p], ch_a[p],
                          cid[p]));
        return;
      end
    end
    for (int m = 2; m < 16 && !found; m++) begin
      found = 1;
      t_target[0] = c1_ref[0] + m * FRAME_NS;
      t_target[1] = next_tx_c1(1, t_target[0] - FRAME_NS / 2.0);
      for (int p = 0; p < 2; p++) begin
        int total = idx_ref[p] + 783 * int'($floor((t_target[p] - c1_ref[p]) / FRAME_NS + 0.5));
        first[p] = (seq_ref[p] + total / 48) & 16'hFFFF;
        pos[p] = total % 48;
        t_write[p] = cell_sent_at(k[p], first[p] - 1) + INGRESS_NS;
        if (pos[p] < 4 || pos[p] > 42) found = 0;
      end
      t_swap = (t_write[0] > t_write[1] ? t_write[0] : t_write[1]) + 12000.0;
      t_cut = (t_write[0] < t_write[1] ? t_write[0] : t_write[1]) - 150000.0;
      for (int p = 0; p < 2; p++)
        if (t_swap > t_target[p] - 6000.0 || t_swap < t_target[p] - FRAME_NS || t_swap - t_write[p] > 75000.0) found = 0;
      if (t_cut < $realtime + 5000.0) found = 0;
    end
    if (!found) begin
      tb.fail("move_refed: no frame puts both flips inside the first cell taken back");
      return;
    end
    for (int p = 0; p < 2; p++)
      tb.note($sformatf("%s timeslot %0d: flip aimed after byte %0d of cell seq %0d at %0.3f us, entry written again %0.1f us before",
                        p ? "East" : "West", ts[p], pos[p], first[p], t_target[p] / 1000.0, (t_target[p] - t_write[p]) / 1000.0));

    // b no longer fed
    wait_ns(t_cut - $realtime);
    for (int p = 0; p < 2; p++) wr(16'h1000 + 256 * p + cid[p], 16'h0000);
    wait_all();
    for (int p = 0; p < 2; p++) seq_cut[p] = k[p].seq;

    // b fed again, then the swap
    fork
      refeed(0, k[0], 16'h1000 + cid[0], 16'h0800 | (ch_b[0] << 8), first[0]);
      refeed(1, k[1], 16'h1100 + cid[1], 16'h0800 | (ch_b[1] << 8), first[1]);
    join
    for (int p = 0; p < 2; p++)
      tb.check(((first[p] - seq_cut[p]) & 16'hFFFF) > 12, $sformatf("%s: cell seq %0d is only %0d cells after the last one fed",
                                                                    p ? "East" : "West", first[p], (first[p] - seq_cut[p]) & 16'hFFFF));
    if (t_swap > $realtime) wait_ns(t_swap - $realtime);
    swap_cmd(rs);
    tb.check(rs.got_status == ST_OK, "move SWAP refused");
    wait_swaps_done();
    wait_ns(60000.0);

    // judge
    for (int p = 0; p < 2; p++) begin
      string where = $sformatf("%s timeslot %0d", p ? "East" : "West", ts[p]);
      real t_flip = -1.0;
      int  last = -1, n, seq, idx;
      string m;
      foreach (tb.tm_c1_hist[p][i]) if (t_flip < 0.0 && tb.tm_c1_hist[p][i] >= rs.swap.flip[1 - p]) t_flip = tb.tm_c1_hist[p][i];
      foreach (tb.cap_t[p][j]) if (tb.cap_t[p][j] < t_flip) last = j;
      tb.check(t_flip > 0.0 && last >= 7 && last + 1 < tb.cap_d[p].size(), $sformatf("%s: flip not seen", where));
      if (t_flip > 0.0 && last >= 7 && last + 1 < tb.cap_d[p].size()) begin
        if (!stream_locate(p, k[p], last, seq, idx)) tb.fail($sformatf("%s: channel %0d played no cell of its own before the flip",
                                                                       where, ch_a[p]));
        else begin
          tb.note($sformatf("%s: flip at %0.3f us, channel %0d played byte %0d of cell seq %0d last, then channel %0d %02h", where,
                            t_flip / 1000.0, ch_a[p], idx, seq, ch_b[p], tb.cap_d[p][last + 1]));
          tb.check(seq == first[p] && idx < 47, $sformatf("%s: flip fell after byte %0d of cell seq %0d, aimed within cell seq %0d",
                                                          where, idx, seq, first[p]));
          tb.check(tb.cap_d[p][last + 1] == tb.add_payload(cid[p], seq, idx + 1),
                   $sformatf("%s: channel %0d begins with %02h, byte %0d of cell seq %0d is %02h", where, ch_b[p],
                             tb.cap_d[p][last + 1], idx + 1, seq, tb.add_payload(cid[p], seq, idx + 1)));
        end
      end
      tb.check(tb.cap_d[p].size() - last > 300, $sformatf("%s: only %0d bytes recorded after the flip", where,
                                                          tb.cap_d[p].size() - last - 1));
      m = stream_check(p, ts[p], k[p], n);
      tb.cap_ts[p] = -1;
      tb.note($sformatf("%s: %0d bytes followed across the move from channel %0d to %0d", where, n, ch_a[p], ch_b[p]));
      if (m != "") tb.fail(m);
      else tb.check(n > 1000, $sformatf("%s: only %0d bytes of connection %02h followed", where, n, cid[p]));
    end
  endtask

  // FOUR CHANNELS
  // Channels 0 to 3 of the West port carry connections 50 to 53 in timeslots 0 to 3.
  // Channels 0 to 2 run alone for a frame, with channel 3 not set up, and a second swap
  // brings channel 3 in. The ingress and the channel registers must keep answering, so
  // every wait is bounded.
  task automatic wait_req_within(Req r, real limit, string what);
    real t0 = $realtime;
    while (!r.answered && $realtime - t0 < limit) @(posedge fab_in_clk);
    if (!r.answered) begin
      tb.fail($sformatf("%s: no reply within %0.1f us, fab_in_ready %b, low for %0d fabric cycles so far", what, limit / 1000.0,
                        fab_in_ready, tb.ready_low_cycles));
      $display("BENCH FAIL: %0d errors in test %s", tb.errors, tb.test_name);
      $finish;
    end
  endtask

  task automatic channel_status(int n, int frames);
    Req st [4];
    for (int c = 0; c < n; c++) begin
      req(OP_READ, 16'h3010 + c, 0, st[c]);
      wait_req_within(st[c], 30000.0, $sformatf("READ of channel %0d status", c));
    end
    for (int c = 0; c < n; c++)
      tb.check(st[c].got_data[10], $sformatf("West add channel %0d status reads %04h after %0d frames of cells, expected playing", c,
                                             st[c].got_data, frames));
  endtask

  task automatic channels_swap(int n);
    Req r;
    for (int c = 0; c < n; c++) begin
      wr(16'h1050 + c, 16'h0800 | (c << 8));
      wr(map_addr(1, 1, 0, c), 8 + c);
    end
    req(OP_VALIDATE, 0, 0, r);
    req(OP_SWAP, 0, 0, r);
    wait_req_within(r, 20000.0, "four-channel SWAP");
    tb.check(r.got_status == ST_OK, "four-channel SWAP refused");
    wait_swaps_done();
  endtask

  task automatic test_channels4();
    Conn k [4];
    int  low0;
    tb.check(CHANNELS == 4, $sformatf("bench built for %0d channels, the test needs 4", CHANNELS));
    rd_want(16'h3004, ST_BAD_ADDRESS);
    wr_want(16'h2005, 16'h8001, ST_BAD_ADDRESS);
    rd_want(16'h3115, ST_BAD_ADDRESS);
    for (int c = 0; c < 3; c++) wr(16'h3000 + c, 16'h8000 | (16'h50 + c));
    channels_swap(3);
    low0 = tb.ready_low_cycles;

    // channels 0 to 2
    for (int c = 0; c < 3; c++) k[c] = tb.conn_add(16'h50 + c, 37 + 200 * c, 4);
    wait_ns(FRAME_NS);
    channel_status(3, 1);
    tb.note($sformatf("channels 0 to 2 alone: fab_in_ready low for %0d fabric cycles", tb.ready_low_cycles - low0));

    // channel 3 as well
    wr(16'h3003, 16'h8053);
    channels_swap(4);
    k[3] = tb.conn_add(16'h53, 637, 4);
    for (int f = 0; f < 2; f++) begin
      wait_ns(FRAME_NS);
      channel_status(4, f + 1);
    end
    tb.played_flush(0);
    for (int c = 0; c < 4; c++) begin
      tb.note($sformatf("West add channel %0d: %0d cells sent, %0d played", c, k[c].sent, tb.played_cells[0][c]));
      tb.check(tb.played_cells[0][c] >= 15, $sformatf("West add channel %0d played only %0d cells of %0d sent", c,
                                                      tb.played_cells[0][c], k[c].sent));
      tb.check(k[c].sent >= 30, $sformatf("fabric sent only %0d cells of connection %02h", k[c].sent, k[c].cid));
    end
    tb.note($sformatf("fab_in_ready low for %0d fabric cycles", tb.ready_low_cycles - low0));
  endtask

  // CORE RESET BETWEEN TESTS
  // Add traffic is held from before the RESET, and the model returns to reset values
  // once ready has fallen. Cells queued between the two tasks go out as ready rises.
  task automatic core_reset_start(output Req r, output real t_fall);
    tb.host_hold_add = 1;
    wait_ns(4000.0);
    req(OP_RESET, 0, 1, r);
    while (!r.sent) @(posedge fab_in_clk);
    for (int q = 0; q < 2; q++) tb.tx_disturb(q, r.t_end, 0);
    ready_edge(0, 3000.0, "after the core RESET", t_fall);
    lose_outstanding();
    tb.drop_final_check();
    tb.model_reset(1);
    tb.conns.delete();
    for (int q = 0; q < 2; q++) begin
      tb.tm_pos[q] = -1;
      tb.tm_on[q] = 0;
      tb.tm_h[q][0] = null;
      tb.tm_h[q][1] = null;
      tb.tm_dual[q] = 0;
      for (int ch = 0; ch < 6; ch++) tb.drop_off_t[q][ch] = $realtime;
    end
    repeat (10) @(posedge fab_in_clk);
  endtask

  // The receive FIFOs wait for a C1 after the reset, so both streams are lost for a while.
  task automatic core_reset_end(Req r, real t_fall, output real t_rise);
    ready_edge(1, 3000.0, "after the core RESET", t_rise);
    tb.irq_may |= 16'h000F;
    for (int p = 0; p < 2; p++) begin
      tb.interrupt(p, r.t_end, t_rise + 1500.0, 0);
      tb.interrupt(p, t_fall, t_rise, 1);
    end
  endtask

  // A test that follows another in one run starts from reset values. The fail pins go
  // low first: falling edges do nothing, and a pin that is high as the core leaves
  // reset is no edge.
  task automatic next_test(string name);
    Req r;
    real t_fall, t_rise;
    tb.note($sformatf("test %s follows, behind a core reset", name));
    wait_swaps_done();
    wait_all();
    w_sf = 0;
    e_sf = 0;
    tb.host_late = 0;
    tb.host_greedy = 0;
    core_reset_start(r, t_fall);
    core_reset_end(r, t_fall, t_rise);
    tb.host_hold_add = 0;
    tb.played_on.delete();
  endtask

  // watchdog share of a test that follows another
  function automatic real next_test_ns(string name);
    case (name)
      "protect_both": return 700000.0;
      "sf_edge":      return 600000.0;
      "backpressure": return 550000.0;
      "stall":        return 2000000.0;
      "reply_overload": return 450000.0;
      "move_fed":     return 1000000.0;
      "move_refed":   return 3000000.0;
      default:        return 0.0;
    endcase
  endfunction

  function automatic void split_tests(string list, ref string names [$]);
    int k = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(k, i - 1));
        k = i + 1;
      end
  endfunction

  task automatic finish_run();
    wait_all();
    wait_ns(2000.0);
    for (int q = 0; q < 2; q++) tb.dual_resolve(q);
    tb.drop_final_check();
    foreach (tb.req_q[i])
      if (tb.req_q[i].reply_expected && !tb.req_q[i].may_lose && !tb.req_q[i].may_discard && tb.req_q[i].sent)
        tb.fail($sformatf("request tag %0d (opcode %0d) never answered", tb.req_q[i].tag, tb.req_q[i].op));
    tb.check(tb.pass_checked > 3000 && tb.ais_checked > 1000 && tb.n_replies > 20,
             "too little was checked in this run");
    tb.note($sformatf("checked: %0d pass bytes, %0d add bytes, %0d AIS bytes, %0d drop cells, %0d replies, %0d transmit frames",
                      tb.pass_checked, tb.add_checked, tb.ais_checked, tb.drop_cells_checked, tb.n_replies,
                      tb.tm_frames[0] + tb.tm_frames[1]));
    if (tb.takeovers_checked > 0) tb.note($sformatf("checked: %0d add channels taking over from a leader", tb.takeovers_checked));
    tb.note($sformatf("sent: %0d add cells, %0d requests, %0d other cells; egress: %0d idle, %0d drop, %0d reply cells",
                      tb.n_add_sent, tb.n_req_sent, tb.n_raw_sent, tb.eg_types[0], tb.eg_types[1], tb.eg_types[3]));
    if (tb.errors > 0) $display("BENCH FAIL: %0d errors in test %s", tb.errors, tb.test_name);
    else $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    real pn;
    real phase = 0.37;
    int  e_offset = 160;
    int  w_first = 233;      // West bytes up to its first C1
    string tests [$];
    if (!$value$plusargs("test=%s", tb.test_name)) tb.test_name = "workload";
    // a list separated by commas runs its tests in turn, with a core reset between them
    split_tests(tb.test_name, tests);
    tb.debug = $test$plusargs("debug");
    if ($value$plusargs("period_ns=%f", pn) && pn > 8.42 && pn < 8.60) core_half = pn / 2.0;
    tb.model_reset(0);
    for (int p = 0; p < 2; p++) begin
      line_run[p] = 1;
      line_stall_ns[p] = 0.0;
      line_fast[p] = 0;
      tb.line_edges[p] = 0;
      tb.line_last[p] = -1.0;
      tb.tm_pos[p] = -1;
      tb.tm_dist_t[p] = 1.0e18;
      tb.tm_pause_t[p] = 1.0e18;
      tb.tm_pause_from[p] = 1.0e18;
      tb.tm_zero_lo[p] = 1.0e18;
      tb.tm_zero_hi[p] = -1.0;
      tb.db_done[p] = -1000;
      tb.c1_count[p] = 0;
      for (int c = 0; c < 6; c++) tb.drop_off_t[p][c] = -1.0e9;
    end
    for (int i = 0; i < 16; i++) tb.irq_must_t[i] = 0.0;
    tb.irq_may = 16'h000F;
    case (tests[0])
      "workload":     begin watchdog_ns = 650000.0; phase = 0.37; end
      "reset_core":   begin watchdog_ns = 1500000.0; phase = 0.0; w_first = 2950; w_sf = 1; end
      "reset_line":   begin watchdog_ns = 2500000.0; phase = 0.81; w_first = 2950; end
      "reset_fabric": begin watchdog_ns = 400000.0; phase = 0.55; end
      "stream_stop":  begin watchdog_ns = 550000.0; phase = 0.12; end
      "swap":         begin watchdog_ns = 1300000.0; phase = 0.63; end
      "move":         begin watchdog_ns = 550000.0; phase = 0.29; e_offset = 2722; end
      "config":       begin watchdog_ns = 400000.0; phase = 0.94; end
      "cells":        begin watchdog_ns = 400000.0; phase = 0.5; end
      "tsi":          begin watchdog_ns = 600000.0; phase = 0.71; end
      "slip":         begin watchdog_ns = 700000.0; phase = 0.25; end
      "ready":        begin watchdog_ns = 500000.0; phase = 0.45; end
      "protect_both": begin watchdog_ns = next_test_ns("protect_both"); phase = 0.18; end
      "sf_edge":      begin watchdog_ns = next_test_ns("sf_edge"); phase = 0.83; end
      "backpressure": begin watchdog_ns = next_test_ns("backpressure"); phase = 0.66; end
      "stall":        begin watchdog_ns = next_test_ns("stall"); phase = 0.4; end
      "reply_overload": begin watchdog_ns = next_test_ns("reply_overload"); phase = 0.7; end
      "move_fed":     begin watchdog_ns = next_test_ns("move_fed"); phase = 0.2; end
      "move_refed":   begin watchdog_ns = next_test_ns("move_refed"); phase = 0.85; end
      "channels4":    begin watchdog_ns = 700000.0; phase = 0.33; end
      default: ;
    endcase
    for (int i = 1; i < tests.size(); i++) watchdog_ns += next_test_ns(tests[i]);
    line_start_ns[0] = 3.0;
    line_start_ns[1] = 3.0 + 12.86 * phase;
    tb.fr_init(0, w_first, 32'h1234_5678);
    tb.fr_init(1, w_first + e_offset, 32'h8765_4321);
    started = 1;
    tb.interrupt(0, 0.0, 400.0, 1);
    tb.interrupt(1, 0.0, 400.0, 1);
    #(200.0);
    rst_n = 1;
    #(300.0);
    judging = 1;
    foreach (tests[i]) begin
      if (i > 0 && next_test_ns(tests[i]) == 0.0) begin
        tb.fail($sformatf("test %s cannot follow another", tests[i]));
        break;
      end
      if (i > 0) next_test(tests[i]);
      case (tests[i])
        "workload":     test_workload();
        "reset_core":   test_reset_core();
        "reset_line":   test_reset_line();
        "reset_fabric": test_reset_fabric();
        "stream_stop":  test_stream_stop();
        "swap":         test_swap();
        "move":         test_move();
        "config":       test_config();
        "cells":        test_cells();
        "tsi":          test_tsi();
        "slip":         test_slip();
        "ready":        test_ready();
        "protect_both": test_protect_both();
        "sf_edge":      test_sf_edge();
        "backpressure": test_backpressure();
        "stall":        test_stall();
        "reply_overload": test_reply_overload();
        "move_fed":     test_move_fed();
        "move_refed":   test_move_refed();
        "channels4":    test_channels4();
        default: tb.fail($sformatf("unknown test %s", tests[i]));
      endcase
    end
    finish_run();
  end

  initial begin
    wait (started);
    #(watchdog_ns);
    tb.fail($sformatf("watchdog: test %s still running at %0.1f us", tb.test_name, $realtime / 1000.0));
    foreach (tb.req_q[i])
      if (i < 6)
        tb.note($sformatf("request tag %0d opcode %0d address %04h waiting, sent %0b at %0.3f us", tb.req_q[i].tag,
                          tb.req_q[i].op, tb.req_q[i].addr, tb.req_q[i].sent, tb.req_q[i].t_start / 1000.0));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
