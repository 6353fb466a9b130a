// Trace format reference shared by the partition and top benches
package mtc_trace_pkg;

  localparam int PAYLOAD = 119;
  localparam int NUM_KEYS = 128;

  // failure reporting: every bench prints BENCH PASS only when trace_errors is 0
  int unsigned trace_errors = 0;
  int unsigned trace_error_limit = 20;

  // report one failure
  function automatic void trace_fail(string msg);
    trace_errors++;
    $display("BENCH FAIL %0t: %s", $time, msg);
    if (trace_errors >= trace_error_limit) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  // command word fields
  function automatic bit [4:0] cmd_opcode(bit [63:0] c); return c[63:59]; endfunction
  function automatic bit cmd_rank(bit [63:0] c); return c[58]; endfunction
  function automatic bit [2:0] cmd_bg(bit [63:0] c); return c[57:55]; endfunction
  function automatic bit [1:0] cmd_bank(bit [63:0] c); return c[54:53]; endfunction
  function automatic bit [17:0] cmd_row(bit [63:0] c); return c[52:35]; endfunction
  function automatic bit [10:0] cmd_col(bit [63:0] c); return c[34:24]; endfunction
  function automatic bit [15:0] cmd_tag(bit [63:0] c); return c[23:8]; endfunction
  function automatic bit [7:0] cmd_flags(bit [63:0] c); return c[7:0]; endfunction
  function automatic bit [34:0] cmd_addr(bit [63:0] c); return c[58:24]; endfunction

  // bank key {sc, rank, bank group, bank}
  function automatic bit [6:0] bank_key(bit sc, bit [63:0] c);
    return {sc, c[58:53]};
  endfunction

  // assemble a command word
  function automatic bit [63:0] make_cmd(bit [4:0] opcode, bit [5:0] bank_addr, bit [17:0] row,
                                         bit [10:0] col, bit [15:0] tag, bit [7:0] flags);
    return {opcode, bank_addr, row, col, tag, flags};
  endfunction

  // one filter as the live registers hold it
  typedef struct packed {
    bit enable;
    bit [1:0] sc_enable;
    bit [31:0] opmask;
    bit [34:0] addr_lo;
    bit [34:0] addr_hi;
    bit [15:0] tag_lo;
    bit [15:0] tag_hi;
  } trace_filter_t;

  // filter match for a command of subchannel sc
  function automatic bit filter_match(trace_filter_t f, bit sc, bit [63:0] c);
    return f.enable && f.sc_enable[sc] && f.opmask[cmd_opcode(c)] &&
           cmd_addr(c) >= f.addr_lo && cmd_addr(c) <= f.addr_hi &&
           cmd_tag(c) >= f.tag_lo && cmd_tag(c) <= f.tag_hi;
  endfunction

  typedef enum {REC_DELTA, REC_ABS, REC_MARKER} rec_kind_e;

  typedef bit bitq_t[$];

  // one record, coded or decoded
  class trace_rec;
    rec_kind_e kind;
    bit sc;
    bit [63:0] cmd;
    bit [63:0] ts;
    int unsigned count;
    bitq_t bits;

    // record text for messages
    function string show();
      case (kind)
        REC_MARKER: return $sformatf("marker count %0d ts %0d", count, ts);
        REC_DELTA: return $sformatf("delta sc%0d cmd %h ts %0d (%0d bits)", sc, cmd, ts, bits.size());
        default: return $sformatf("absolute sc%0d cmd %h ts %0d", sc, cmd, ts);
      endcase
    endfunction
  endclass

  // append a field, least significant bit first
  function automatic void put_bits(ref bitq_t q, input bit [63:0] value, input int width);
    for (int i = 0; i < width; i++) q.push_back(value[i]);
  endfunction

  // the compressor's table and record coding
  class trace_coder;
    bit valid [NUM_KEYS];
    bit [63:0] last_ts [NUM_KEYS];
    bit [17:0] last_row [NUM_KEYS];
    bit [15:0] last_tag [NUM_KEYS];

    function new();
      clear();
    endfunction

    // mark every entry invalid
    function void clear();
      foreach (valid[k]) valid[k] = 0;
    endfunction

    // whether the command would be coded as a delta record
    function bit is_delta(bit sc, bit [63:0] c, bit [63:0] ts);
      bit [6:0] key = bank_key(sc, c);
      bit [63:0] dt = ts - last_ts[key];
      int row_diff = int'(cmd_row(c)) - int'(last_row[key]);
      return valid[key] && dt >= 1 && dt <= 255 && row_diff >= -128 && row_diff <= 127;
    endfunction

    // code one admitted command and write the table
    function trace_rec code_cmd(bit sc, bit [63:0] c, bit [63:0] ts);
      trace_rec r = new();
      bit [6:0] key = bank_key(sc, c);
      r.sc = sc;
      r.cmd = c;
      r.ts = ts;
      if (is_delta(sc, c, ts)) begin
        bit [17:0] row_delta = cmd_row(c) - last_row[key];
        r.kind = REC_DELTA;
        put_bits(r.bits, 0, 1);
        put_bits(r.bits, sc, 1);
        put_bits(r.bits, cmd_rank(c), 1);
        put_bits(r.bits, cmd_bg(c), 3);
        put_bits(r.bits, cmd_bank(c), 2);
        put_bits(r.bits, cmd_opcode(c), 5);
        put_bits(r.bits, ts - last_ts[key], 8);
        put_bits(r.bits, cmd_row(c) == last_row[key], 1);
        if (cmd_row(c) != last_row[key]) put_bits(r.bits, row_delta[7:0], 8);
        put_bits(r.bits, cmd_col(c), 11);
        put_bits(r.bits, cmd_tag(c) == last_tag[key], 1);
        if (cmd_tag(c) != last_tag[key]) put_bits(r.bits, cmd_tag(c), 16);
        put_bits(r.bits, cmd_flags(c) == 0, 1);
        if (cmd_flags(c) != 0) put_bits(r.bits, cmd_flags(c), 8);
      end else begin
        r.kind = REC_ABS;
        put_bits(r.bits, 1, 1);
        put_bits(r.bits, 0, 1);
        put_bits(r.bits, sc, 1);
        put_bits(r.bits, cmd_opcode(c), 5);
        put_bits(r.bits, cmd_rank(c), 1);
        put_bits(r.bits, cmd_bg(c), 3);
        put_bits(r.bits, cmd_bank(c), 2);
        put_bits(r.bits, cmd_row(c), 18);
        put_bits(r.bits, cmd_col(c), 11);
        put_bits(r.bits, cmd_tag(c), 16);
        put_bits(r.bits, cmd_flags(c), 8);
        put_bits(r.bits, ts, 64);
      end
      valid[key] = 1;
      last_ts[key] = ts;
      last_row[key] = cmd_row(c);
      last_tag[key] = cmd_tag(c);
      return r;
    endfunction

    // code an overflow marker
    function trace_rec code_marker(int unsigned count, bit [63:0] ts);
      trace_rec r = new();
      r.kind = REC_MARKER;
      r.count = count > 65535 ? 65535 : count;
      r.ts = ts;
      put_bits(r.bits, 3'b011, 3);
      put_bits(r.bits, r.count, 16);
      put_bits(r.bits, ts, 64);
      return r;
    endfunction
  endclass

  // rebuilds records from one channel's words, checking the word format
  class trace_decoder;
    string name;
    int chan;                    // expected bits 127:126
    bit allow_null;              // null words may appear (ring side)
    bit link_ts;                 // each word comes with its link timestamp
    trace_rec out[$];            // decoded records, oldest first
    int unsigned words = 0;
    int unsigned nulls = 0;

    // Ring words carry no timestamp of their own, so for those the decoder reports each word's
    // timestamp (that of the record holding its bit 0) once it is known. Words are numbered in the
    // order taken, from 0, nulls included.
    longint ts_word_id[$];
    bit [63:0] ts_word[$];
    longint lost_word_id[$];     // words dropped at a cut
    int unsigned cuts_allowed = 0;

    protected bit [118:0] pay[$];
    protected bit [63:0] wts[$];
    protected longint wid[$];
    protected bit [6:0] woff[$];
    protected bit wdone[$];      // offset field checked
    protected int ptr = 0;
    protected bit have_last = 0;
    protected bit [63:0] last_rec_ts;
    protected bit known [NUM_KEYS];
    protected bit [63:0] tab_ts [NUM_KEYS];
    protected bit [17:0] tab_row [NUM_KEYS];
    protected bit [15:0] tab_tag [NUM_KEYS];

    function new(string name, int chan, bit allow_null, bit link_ts = 1);
      this.name = name;
      this.chan = chan;
      this.allow_null = allow_null;
      this.link_ts = link_ts;
      restart();
    endfunction

    // drop all state, for a new stream after a reset
    function void restart();
      pay.delete();
      wts.delete();
      wid.delete();
      woff.delete();
      wdone.delete();
      out.delete();
      ts_word_id.delete();
      ts_word.delete();
      lost_word_id.delete();
      ptr = 0;
      have_last = 0;
      foreach (known[k]) known[k] = 0;
    endfunction

    // A partition reset can end its stream inside a record. The words held are dropped, and
    // the next stream codes every bank afresh.
    protected function void cut();
      if (cuts_allowed > 0) cuts_allowed--;
      else fail($sformatf("a record starts at bit 0 while %0d bits of the last record are open", pending_bits()));
      foreach (wid[i]) lost_word_id.push_back(wid[i]);
      pay.delete();
      wts.delete();
      wid.delete();
      woff.delete();
      wdone.delete();
      ptr = 0;
      foreach (known[k]) known[k] = 0;
    endfunction

    // the record holding bit 0 of held word k has timestamp ts
    protected function void word_ts_known(int k, bit [63:0] ts);
      if (!link_ts) begin
        ts_word_id.push_back(wid[k]);
        ts_word.push_back(ts);
      end else if (wts[k] != ts)
        fail($sformatf("word timestamp %0d, record holding bit 0 has %0d", wts[k], ts));
    endfunction

    // bits taken in but not yet part of a whole record
    function int pending_bits();
      return pay.size() * PAYLOAD - ptr;
    endfunction

    protected function void fail(string msg);
      trace_fail($sformatf("%s word %0d: %s", name, words, msg));
    endfunction

    protected function bit bit_at(int rel);
      int p = ptr + rel;
      return pay[p / PAYLOAD][p % PAYLOAD];
    endfunction

    protected function bit [63:0] field(int rel, int width);
      bit [63:0] v = 0;
      for (int i = 0; i < width; i++) v[i] = bit_at(rel + i);
      return v;
    endfunction

    // length of the record at ptr, 0 while more words are needed
    protected function int rec_length();
      int avail = pending_bits();
      int n;
      if (avail < 3) return 0;
      if (bit_at(0) == 1) begin
        if (bit_at(1) == 0) return avail >= 131 ? 131 : 0;
        if (bit_at(2) == 0) return avail >= 83 ? 83 : 0;
        return PAYLOAD - ptr;
      end
      n = 21;
      if (avail < n + 1) return 0;
      n += bit_at(n) ? 1 : 9;
      n += 11;
      if (avail < n + 1) return 0;
      n += bit_at(n) ? 1 : 17;
      if (avail < n + 1) return 0;
      n += bit_at(n) ? 1 : 9;
      return avail >= n ? n : 0;
    endfunction

    // take one word and its link timestamp (ignored without link_ts)
    function void put_word(bit [127:0] w, bit [63:0] ts = 0);
      longint id = words++;
      if (w[125:119] == 7'd126) begin
        nulls++;
        if (!allow_null) fail("null word on the link");
        if (w != {2'b00, 7'd126, 119'b0}) fail($sformatf("malformed null word %h", w));
        return;
      end
      if (w[127:126] != chan[1:0]) fail($sformatf("channel field %0d, expected %0d", w[127:126], chan));
      if (w[125:119] > 7'd116 && w[125:119] != 7'd127)
        fail($sformatf("offset field %0d out of range", w[125:119]));
      if (w[125:119] == 7'd0 && pay.size() > 0) cut();
      pay.push_back(w[118:0]);
      wts.push_back(ts);
      wid.push_back(id);
      woff.push_back(w[125:119]);
      wdone.push_back(0);
      parse();
    endfunction

    // decode every whole record now held
    protected function void parse();
      forever begin
        int len;
        trace_rec r;
        if (pay.size() == 0) return;
        if (ptr == 117 || ptr == 118) begin
          if (!pay[0][118] || !pay[0][ptr]) fail($sformatf("fill bits from %0d are not ones", ptr));
          pop_word();
          ptr = 0;
          continue;
        end
        len = rec_length();
        if (len == 0) return;
        if (bit_at(0) && bit_at(1) && bit_at(2)) begin
          if (ptr == 0) fail("word begins with a pad");
          for (int i = ptr; i < PAYLOAD; i++)
            if (!pay[0][i]) begin
              fail($sformatf("pad bit %0d is zero", i));
              break;
            end
          if (!wdone[0]) begin
            if (woff[0] != ptr && woff[0] != 7'd127)
              fail($sformatf("offset field %0d, pad starts at %0d", woff[0], ptr));
            wdone[0] = 1;
          end
          pop_word();
          ptr = 0;
          continue;
        end
        if (!wdone[0]) begin
          if (woff[0] != ptr) fail($sformatf("offset field %0d, first record starts at %0d", woff[0], ptr));
          wdone[0] = 1;
        end
        r = decode(len);
        if (r == null) return;
        if (ptr == 0) word_ts_known(0, r.ts);
        for (int k = 1; k <= (ptr + len - 1) / PAYLOAD; k++) word_ts_known(k, r.ts);
        if (have_last && r.ts < last_rec_ts)
          fail($sformatf("record timestamp %0d after %0d", r.ts, last_rec_ts));
        have_last = 1;
        last_rec_ts = r.ts;
        out.push_back(r);
        ptr += len;
        while (ptr >= PAYLOAD) begin
          ptr -= PAYLOAD;
          pop_word();
        end
      end
    endfunction

    protected function void pop_word();
      if (!wdone[0] && woff[0] != 7'd127)
        fail($sformatf("offset field %0d, no record starts in the word", woff[0]));
      void'(pay.pop_front());
      void'(wts.pop_front());
      void'(wid.pop_front());
      void'(woff.pop_front());
      void'(wdone.pop_front());
    endfunction

    // one record of len bits at ptr
    protected function trace_rec decode(int len);
      trace_rec r = new();
      bit [6:0] key;
      for (int i = 0; i < len; i++) r.bits.push_back(bit_at(i));
      if (bit_at(0) == 1 && bit_at(1) == 1) begin
        r.kind = REC_MARKER;
        r.count = field(3, 16);
        r.ts = field(19, 64);
        if (r.count == 0) fail("marker with count 0");
        return r;
      end
      if (bit_at(0) == 1) begin
        r.kind = REC_ABS;
        r.sc = bit_at(2);
        r.cmd[63:59] = field(3, 5);
        r.cmd[58] = bit_at(8);
        r.cmd[57:55] = field(9, 3);
        r.cmd[54:53] = field(12, 2);
        r.cmd[52:35] = field(14, 18);
        r.cmd[34:24] = field(32, 11);
        r.cmd[23:8] = field(43, 16);
        r.cmd[7:0] = field(59, 8);
        r.ts = field(67, 64);
      end else begin
        int n = 22;
        bit [17:0] row;
        bit [15:0] tag;
        bit [7:0] flags;
        bit [7:0] row_delta;
        bit [7:0] dt = field(13, 8);
        r.kind = REC_DELTA;
        r.sc = bit_at(1);
        key[6] = r.sc;
        key[5] = bit_at(2);
        key[4:2] = field(3, 3);
        key[1:0] = field(6, 2);
        if (!known[key]) begin
          fail($sformatf("delta record for bank key %h with no earlier record", key));
          return r;
        end
        if (dt == 0) fail("delta record with dt 0");
        r.ts = tab_ts[key] + dt;
        row = tab_row[key];
        if (!bit_at(21)) begin
          row_delta = field(22, 8);
          row = row + {{10{row_delta[7]}}, row_delta};
          n += 8;
        end
        r.cmd[52:35] = row;
        r.cmd[34:24] = field(n, 11);
        n += 11;
        tag = tab_tag[key];
        if (!bit_at(n)) begin
          tag = field(n + 1, 16);
          n += 16;
        end
        n++;
        flags = 0;
        if (!bit_at(n)) flags = field(n + 1, 8);
        r.cmd[63:59] = field(8, 5);
        r.cmd[58:53] = key[5:0];
        r.cmd[23:8] = tag;
        r.cmd[7:0] = flags;
      end
      key = bank_key(r.sc, r.cmd);
      known[key] = 1;
      tab_ts[key] = r.ts;
      tab_row[key] = cmd_row(r.cmd);
      tab_tag[key] = cmd_tag(r.cmd);
      return r;
    endfunction
  endclass

endpackage
