// Testbench stimulus: coded packets, ingress queues and retransmissions
package wfec_gen_pkg;

  import wfec_model_pkg::*;

  // xorshift64*, so that every simulator draws the same stimulus
  class wfec_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int below(int n);
      bit [63:0] value;
      value = next();
      return int'(value[62:31] % n);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class wfec_generator;
    wfec_random rng;
    bit [7:0]   product [0:3][0:11][0:255];
    bit [31:0]  crc_step [0:255];
    packet_t    store [int];

    function new(bit [63:0] seed);
      rng = new(seed);
      build_tables();
    endfunction

    // Multiply by shift and add, used only to fill the tables
    function bit [7:0] multiply(bit [7:0] a, bit [7:0] b);
      bit [7:0] result;
      result = 0;
      for (int i = 0; i < 8; i++) begin
        if (b[i])
          result = result ^ a;
        a = a[7] ? ((a << 1) ^ 8'h1D) : (a << 1);
      end
      return result;
    endfunction

    function bit [7:0] inverse(bit [7:0] a);
      for (int x = 1; x < 256; x++)
        if (multiply(a, 8'(x)) == 8'h01)
          return 8'(x);
      return 8'h00;
    endfunction

    function void build_tables();
      for (int k = 0; k < 4; k++)
        for (int j = 0; j < 12; j++) begin
          bit [7:0] coefficient;
          coefficient = inverse(8'(k) ^ 8'(4 + j));
          for (int x = 0; x < 256; x++)
            product[k][j][x] = multiply(coefficient, 8'(x));
        end
      for (int n = 0; n < 256; n++) begin
        bit [31:0] c;
        c = n;
        for (int i = 0; i < 8; i++)
          c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
        crc_step[n] = c;
      end
    endfunction

    function bit [31:0] crc32(packet_t p, int length);
      bit [31:0] c;
      c = 32'hFFFFFFFF;
      for (int n = 0; n < length; n++)
        c = (c >> 8) ^ crc_step[c[7:0] ^ p[8*n +: 8]];
      return ~c;
    endfunction

    // Write bytes 380 to 383 from bytes 0 to 379
    function packet_t seal(packet_t p);
      p[3071:3040] = crc32(p, 380);
      return p;
    endfunction

    function packet_t random_payload(bit [31:0] header);
      packet_t p;
      for (int w = 0; w < 48; w++)
        p[64*w +: 64] = rng.next();
      p[31:0] = header;
      return p;
    endfunction

    function bit [31:0] make_header(bit [11:0] block, int index);
      bit [15:0] reserved;
      reserved = 16'h0000;
      if (rng.chance(50))
        reserved = 16'(rng.next());
      return {reserved, 4'(index), block};
    endfunction

    // Sixteen sealed packets of one block, kept in the store
    function void make_block(bit [11:0] block);
      packet_t data [12];
      for (int j = 0; j < 12; j++) begin
        data[j] = random_payload(make_header(block, j));
        store[{block, 4'(j)}] = seal(data[j]);
      end
      for (int k = 0; k < 4; k++) begin
        packet_t parity;
        parity = '0;
        for (int c = 4; c < 380; c++) begin
          bit [7:0] sum;
          sum = 0;
          for (int j = 0; j < 12; j++)
            sum = sum ^ product[k][j][data[j][8*c +: 8]];
          parity[8*c +: 8] = sum;
        end
        parity[31:0] = make_header(block, 12 + k);
        store[{block, 4'(12 + k)}] = seal(parity);
      end
    endfunction

    function packet_t packet(bit [11:0] block, int index);
      return store[{block, 4'(index)}];
    endfunction

    // A copy with one payload bit flipped, so its CRC fails
    function int damage_position();
      return 32 + rng.below(3040 - 32);
    endfunction

    function packet_t damaged(bit [11:0] block, int index);
      packet_t p;
      int      position;
      p        = packet(block, index);
      position = damage_position();
      p[position] = !p[position];
      return p;
    endfunction

    // Parity with a fresh payload and a good CRC: it no longer fits the data
    function packet_t poisoned(bit [11:0] block, int index);
      packet_t original;
      original = packet(block, index);
      return seal(random_payload(original[31:0]));
    endfunction

    function void forget(bit [11:0] block);
      for (int i = 0; i < 16; i++)
        store.delete({block, 4'(i)});
    endfunction
  endclass

  // Loss kinds for whole blocks
  localparam int LOSS_CRC  = 0;
  localparam int LOSS_OMIT = 1;
  localparam int LOSS_MIX  = 2;

  // Answers to retransmission requests
  localparam int RESEND_NONE    = 0;
  localparam int RESEND_MISSING = 1;
  localparam int RESEND_ALL     = 2;

  // One cycle of ingress. A group is one packet, one idle cycle or one run
  // of malformed beats, and the driver never splits a group.
  typedef struct packed {
    bit          valid;
    bit          sop;
    bit          eop;
    bit          first;
    bit          check;
    bit          ahead_ok;
    bit [11:0]   block;
    bit [767:0]  data;
  } drive_t;

  typedef struct packed {
    longint      due;
    bit [11:0]   block;
    bit [3:0]    index;
    bit          damaged;
  } resend_t;

  typedef struct packed {
    int          policy;
    int          delay;
    int          count;
    bit [15:0]   damaged;
  } rule_t;

  class wfec_stimulus;
    wfec_generator gen;
    wfec_random    rng;
    wfec_model     model;
    drive_t        main_queue[$];
    drive_t        resend_queue[$];
    resend_t       resend_pending[$];
    int            group_source;
    longint        hold_until;
    rule_t         default_rule;
    rule_t         block_rule [int];
    longint        sent_packets;

    function new(wfec_model model_handle, bit [63:0] seed);
      model        = model_handle;
      gen          = new(seed * 64'd7919 + 64'd17);
      rng          = new(seed * 64'd104729 + 64'd3);
      group_source = 0;
      hold_until   = 0;
      sent_packets = 0;
      set_default_rule(RESEND_MISSING, 24);
    endfunction

    function void push_packet(ref drive_t queue[$], input packet_t p, input bit check, input bit ahead_ok);
      for (int b = 0; b < 4; b++) begin
        drive_t d;
        d.valid    = 1;
        d.sop      = (b == 0);
        d.eop      = (b == 3);
        d.first    = (b == 0);
        d.check    = check;
        d.ahead_ok = ahead_ok;
        d.block    = p[11:0];
        d.data     = p[768*b +: 768];
        queue.push_back(d);
      end
    endfunction

    function void send_packet(packet_t p);
      push_packet(main_queue, p, 1, 0);
    endfunction

    // A packet whose header is damaged names no block for the window check
    function void send_unchecked(packet_t p);
      push_packet(main_queue, p, 0, 0);
    endfunction

    function void send_ahead(packet_t p);
      push_packet(main_queue, p, 1, 1);
    endfunction

    function void send_idle(int cycles);
      for (int i = 0; i < cycles; i++) begin
        drive_t d;
        d       = '0;
        d.first = 1;
        main_queue.push_back(d);
      end
    endfunction

    // Raw beats of one packet with chosen markers; gaps[i] puts an idle
    // cycle before beat i inside the same group
    function void send_raw(packet_t p, int beats, bit [3:0] sop, bit [3:0] eop, bit [3:0] gaps);
      for (int b = 0; b < beats; b++) begin
        drive_t d;
        if (gaps[b]) begin
          d       = '0;
          d.first = (b == 0);
          main_queue.push_back(d);
        end
        d          = '0;
        d.valid    = 1;
        d.sop      = sop[b];
        d.eop      = eop[b];
        d.first    = (b == 0) && !gaps[b];
        d.check    = 1;
        d.block    = p[11:0];
        d.data     = p[768*b +: 768];
        main_queue.push_back(d);
      end
    endfunction

    function void send_block(bit [11:0] block, bit [15:0] lost, int kind);
      gen.make_block(block);
      for (int i = 0; i < 16; i++) begin
        bit damage;
        damage = (kind == LOSS_CRC);
        if (lost[i] && kind == LOSS_MIX)
          damage = rng.chance(50);
        if (!lost[i])
          send_packet(gen.packet(block, i));
        else if (damage)
          send_packet(gen.damaged(block, i));
      end
    endfunction

    // A random loss mask with the given numbers of data and parity packets
    function bit [15:0] loss_mask(int data, int parity);
      bit [15:0] mask;
      mask = 0;
      while (data > 0) begin
        int i;
        i = rng.below(12);
        if (!mask[i]) begin
          mask[i] = 1;
          data--;
        end
      end
      while (parity > 0) begin
        int i;
        i = 12 + rng.below(4);
        if (!mask[i]) begin
          mask[i] = 1;
          parity--;
        end
      end
      return mask;
    endfunction

    // Numbers of lost data and parity packets drawn in a fixed order, so
    // that every simulator makes the same stimulus
    function bit [15:0] random_loss(int data_least, int data_span, int parity_least, int parity_span);
      int data;
      int parity;
      data   = data_least + rng.below(data_span);
      parity = parity_least + rng.below(parity_span);
      return loss_mask(data, parity);
    endfunction

    function void set_rule(bit [11:0] block, int policy, int delay, int count, bit [15:0] damaged);
      rule_t rule;
      rule.policy  = policy;
      rule.delay   = delay;
      rule.count   = count;
      rule.damaged = damaged;
      block_rule[block] = rule;
    endfunction

    function void set_default_rule(int policy, int delay);
      default_rule.policy  = policy;
      default_rule.delay   = delay;
      default_rule.count   = 0;
      default_rule.damaged = 0;
    endfunction

    // The link transmitter answers a request by the rule of its block
    function void answer_request(bit [11:0] block, bit [15:0] bitmap, longint now);
      rule_t rule;
      int    sent;
      if (block_rule.exists(block))
        rule = block_rule[block];
      else
        rule = default_rule;
      if (rule.policy == RESEND_NONE)
        return;
      sent = 0;
      for (int i = 0; i < 16; i++) begin
        resend_t item;
        if (rule.policy == RESEND_MISSING && !bitmap[i])
          continue;
        if (rule.count > 0 && sent >= rule.count)
          break;
        if (!gen.store.exists({block, 4'(i)}))
          continue;
        item.due     = now + rule.delay;
        item.block   = block;
        item.index   = 4'(i);
        item.damaged = rule.damaged[i];
        resend_pending.push_back(item);
        sent++;
      end
    endfunction

    function bit may_start(drive_t d);
      if (!d.valid || !d.check)
        return 1;
      return model.may_enter(d.block, d.ahead_ok);
    endfunction

    // The beat for the next cycle; retransmissions go first at a group
    // boundary, and a packet waits while its block may not enter
    function drive_t next_beat(longint now);
      drive_t beat;
      beat = '0;
      // Every resent packet draws its damage position, used or not, because
      // one simulator also runs a generator call that a condition skips
      while (resend_pending.size() > 0 && resend_pending[0].due <= now) begin
        resend_t item;
        packet_t p;
        int      position;
        item     = resend_pending.pop_front();
        p        = gen.packet(item.block, item.index);
        position = gen.damage_position();
        if (item.damaged)
          p[position] = !p[position];
        push_packet(resend_queue, p, 1, 0);
      end
      if (now < hold_until)
        return beat;
      if (group_source == 0) begin
        if (resend_queue.size() > 0 && may_start(resend_queue[0]))
          group_source = 2;
        else if (main_queue.size() > 0 && may_start(main_queue[0]))
          group_source = 1;
      end
      if (group_source == 1) begin
        beat = main_queue.pop_front();
        if (main_queue.size() == 0 || main_queue[0].first)
          group_source = 0;
      end else if (group_source == 2) begin
        beat = resend_queue.pop_front();
        if (resend_queue.size() == 0 || resend_queue[0].first)
          group_source = 0;
      end
      if (beat.valid && beat.sop)
        sent_packets++;
      return beat;
    endfunction

    function void flush(longint hold);
      main_queue.delete();
      resend_queue.delete();
      resend_pending.delete();
      group_source = 0;
      hold_until   = hold;
    endfunction

    function bit busy();
      return main_queue.size() > 0 || resend_queue.size() > 0 || resend_pending.size() > 0 || group_source != 0;
    endfunction
  endclass

endpackage
