`include "wfec_defs.vh"

// Reference model of the decoder
package wfec_model_pkg;

  typedef bit [767:0]  beat_t;
  typedef bit [3071:0] packet_t;

  // GF(2^8), polynomial 0x11D, and the reflected CRC-32 table
  bit [7:0]  gf_exp [0:511];
  int        gf_log [0:255];
  bit [31:0] crc_table [0:255];

  function automatic void init_tables();
    int x;
    x = 1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i]       = x[7:0];
      gf_exp[i + 255] = x[7:0];
      gf_log[x]       = i;
      x = x << 1;
      if (x >= 256)
        x = x ^ 'h11D;
    end
    gf_exp[510] = gf_exp[0];
    gf_exp[511] = gf_exp[1];
    gf_log[0]   = 0;
    for (int n = 0; n < 256; n++) begin
      bit [31:0] c;
      c = n;
      for (int k = 0; k < 8; k++)
        c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
      crc_table[n] = c;
    end
  endfunction

  function automatic bit [7:0] gf_mul(bit [7:0] a, bit [7:0] b);
    if (a == 0 || b == 0)
      return 8'h00;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic bit [7:0] gf_inv(bit [7:0] a);
    return gf_exp[255 - gf_log[a]];
  endfunction

  function automatic bit [7:0] cauchy(int k, int j);
    bit [7:0] sum;
    sum = 8'(k) ^ 8'(4 + j);
    return gf_inv(sum);
  endfunction

  // Register run over all 384 bytes ends at the CRC-32 residue
  function automatic bit crc_good(packet_t p);
    bit [31:0] c;
    c = 32'hFFFFFFFF;
    for (int n = 0; n < 384; n++)
      c = (c >> 8) ^ crc_table[c[7:0] ^ p[8*n +: 8]];
    return c == 32'hDEBB20E3;
  endfunction

  function automatic int popcount16(bit [15:0] v);
    int n;
    n = 0;
    for (int i = 0; i < 16; i++)
      n += v[i];
    return n;
  endfunction

  // Block table entry
  typedef struct packed {
    bit        live;
    bit        ended;
    bit        requested;
    bit        given_up;
    bit        recovering;
    bit        late_live;
    bit [15:0] good;
    bit [11:0] rebuilt;
    bit [11:0] lost_set;
    longint    end_deadline;
    longint    retx_deadline;
    longint    alt_deadline;
    longint    given_up_time;
    longint    recovered_at;
  } block_t;

  // One expected delivery, with the outcomes that are allowed
  typedef struct packed {
    bit [11:0] block;
    bit [3:0]  index;
    bit        gap;
    bit        received_ok;
    bit        rebuilt_ok;
    bit        settled_by_port;
    bit [31:0] header;
    packet_t   received;
    packet_t   rebuilt;
    longint    first_beat;
    bit        counted;
    longint    port_arrival;
    longint    recovered_at;
  } item_t;

  // One expected retransmission request
  typedef struct packed {
    bit [11:0] block;
    bit [15:0] bitmap;
    int        group;
    bit        optional;
    longint    queued;
    int        position;
    longint    settled;
  } request_t;

  typedef struct packed {
    bit [11:0] block;
    longint    retired;
    int        skipped;
  } retired_t;

  // Counts that a counter clear follows: the ten counters in register order,
  // with the requests queued in place of RETX_DISCARDED, then good and
  // dropped arrivals together and the arrivals that may count as either
  localparam int COUNT_GOOD      = 0;
  localparam int COUNT_CRC       = 1;
  localparam int COUNT_FRAMING   = 2;
  localparam int COUNT_DROPPED   = 3;
  localparam int COUNT_REBUILT   = 4;
  localparam int COUNT_LOST      = 5;
  localparam int COUNT_REQUESTS  = 6;
  localparam int COUNT_QUEUED    = 7;
  localparam int COUNT_RELEASED  = 8;
  localparam int COUNT_RETIRED   = 9;
  localparam int COUNT_EITHER    = 10;
  localparam int COUNT_AMBIGUOUS = 11;
  localparam int COUNTS          = 12;
  localparam int COUNT_HISTORY   = 2048;

  // Layout revision in STATUS[31:28]
  localparam bit [3:0] LAYOUT_REVISION = 4'd2;

  // Cycles from the model's count of an event to the clk edge at which the
  // design's counter takes it, least or most. An arrival report reaches its
  // counter seven cycles after the beat that ends the packet. Recovery,
  // release and the request queue run on the design's own time, so their
  // events get a spread, which holds while eg_ready and rr_ready are high.
  function automatic int count_delay(int index, bit most);
    case (index)
      COUNT_REBUILT:  return most ? 1024 : 48;
      COUNT_LOST:     return most ? 1024 : 0;
      COUNT_REQUESTS: return most ? 0 : -64;
      COUNT_QUEUED:   return most ? 256 : -64;
      COUNT_RELEASED: return most ? 1024 : 0;
      COUNT_RETIRED:  return most ? 1024 : 0;
      default:        return 7;
    endcase
  endfunction

  class wfec_model;

    // Settings, and loose mode that follows only framing and CRC
    bit loose;
    int end_timeout;
    int retx_timeout;
    int margin;
    int report_delay;
    int accumulators;

    // Time and errors
    longint now;
    int     errors;
    string  messages[$];

    // Window and release
    bit        base_valid;
    bit [11:0] base;
    bit [11:0] base_low;
    int        release_index;
    longint    last_base_move;
    bit [11:0] last_high;
    longint    last_high_move;
    bit        gap_pending;
    block_t    blocks [0:4095];
    bit [15:0] retired_good [0:4095];

    // Slot store
    packet_t   slot_packet [0:255];
    bit [31:0] slot_header [0:255];
    packet_t   slot_rebuilt [0:255];
    longint    slot_rebuilt_ready [0:255];
    longint    slot_first_beat [0:255];
    bit        slot_counted [0:255];
    bit        slot_alt_valid [0:255];
    packet_t   slot_alt_packet [0:255];
    bit [31:0] slot_alt_header [0:255];
    longint    slot_alt_arrival [0:255];

    // Expected deliveries and requests
    item_t     items[$];
    int        pending_items [0:4095];
    longint    last_observed [0:4095];
    int        uncounted_pending;
    retired_t  retired_queue[$];
    longint    last_settle;
    request_t  requests[$];
    int        group_count;
    bit        rr_low;
    bit        rr_last;
    longint    eg_low_since;
    int        sent_since_rise;

    // Ingress framing
    bit        in_packet;
    int        beat_count;
    packet_t   current;
    longint    current_first_beat;
    bit        current_counted;

    // Counters as the registers should read
    longint good_packets;
    longint crc_errors;
    longint framing_errors;
    longint dropped_packets;
    longint rebuilt_packets;
    longint lost_packets;
    longint retx_requests;
    longint retx_queued;
    longint released_packets;
    longint blocks_retired;
    longint good_or_dropped;

    // Good arrivals that the design may have accepted or dropped, where only
    // the sum of the two counters is fixed
    longint ambiguous_count;

    // Counts of the last cycles since rst_n, and what the latest
    // COUNTER_CLEAR removed of each count: surely up to one cycle, and at
    // most up to another. A cycle still to come is open until it has passed.
    longint count_history [COUNT_HISTORY][COUNTS];
    longint count_start;
    longint count_settled;
    longint settled_queued;
    longint surely_at [COUNTS];
    longint maybe_at [COUNTS];
    longint surely_cleared [COUNTS];
    longint maybe_cleared [COUNTS];
    bit     surely_open [COUNTS];
    bit     maybe_open [COUNTS];
    longint clear_met [COUNTS];
    longint clear_resolved;
    longint clear_edge;

    // Statistics for the bench
    longint delivered_blocks [0:4095];
    int     max_latency;
    int     counted_packets;
    int     latency_limit;

    function new();
      init_tables();
      end_timeout  = 128;
      retx_timeout = 512;
      margin       = 32;
      report_delay = 4;
      loose        = 0;
      accumulators = `WFEC_ACC;
      now          = 0;
      errors       = 0;
      max_latency     = 0;
      counted_packets = 0;
      latency_limit   = 0;
      reset();
    endfunction

    function void error(string text);
      errors++;
      messages.push_back($sformatf("cycle %0d: %s", now, text));
    endfunction

    // Everything that rst_n clears
    function void reset();
      base_valid        = 0;
      base              = 0;
      base_low          = 0;
      release_index     = 0;
      last_base_move    = now;
      last_high         = 0;
      last_high_move    = now;
      gap_pending       = 0;
      for (int b = 0; b < 4096; b++) begin
        blocks[b]           = '0;
        retired_good[b]     = '0;
        pending_items[b]    = 0;
        last_observed[b]    = 0;
        delivered_blocks[b] = 0;
      end
      for (int s = 0; s < 256; s++) begin
        slot_packet[s]     = '0;
        slot_header[s]     = '0;
        slot_rebuilt[s]    = '0;
        slot_rebuilt_ready[s] = 0;
        slot_first_beat[s] = -1;
        slot_counted[s]    = 0;
        slot_alt_valid[s]  = 0;
        slot_alt_packet[s] = '0;
        slot_alt_header[s] = '0;
        slot_alt_arrival[s] = 0;
      end
      items.delete();
      retired_queue.delete();
      requests.delete();
      uncounted_pending = 0;
      last_settle       = now;
      group_count       = 0;
      rr_low            = 0;
      rr_last           = 1;
      eg_low_since      = -1;
      sent_since_rise   = 0;
      in_packet         = 0;
      beat_count        = 0;
      current           = '0;
      current_first_beat = 0;
      current_counted   = 0;
      good_packets      = 0;
      crc_errors        = 0;
      framing_errors    = 0;
      dropped_packets   = 0;
      rebuilt_packets   = 0;
      lost_packets      = 0;
      retx_requests     = 0;
      retx_queued       = 0;
      released_packets  = 0;
      blocks_retired    = 0;
      good_or_dropped   = 0;
      ambiguous_count   = 0;
      count_start       = now;
      count_settled     = now;
      settled_queued    = 0;
      for (int i = 0; i < COUNTS; i++) begin
        surely_cleared[i] = 0;
        maybe_cleared[i]  = 0;
        surely_open[i]    = 0;
        maybe_open[i]     = 0;
        clear_met[i]      = 0;
      end
      clear_resolved    = 0;
      clear_edge        = -1;
      end_timeout       = 128;
      retx_timeout      = 512;
    endfunction

    function void write_end_timeout(int value);
      end_timeout = value < 16 ? 16 : (value > 255 ? 255 : value);
    endfunction

    function void write_retx_timeout(int value);
      retx_timeout = value < 16 ? 16 : (value > 640 ? 640 : value);
    endfunction

    // Counter clear

    function longint count_now(int index);
      case (index)
        COUNT_GOOD:      return good_packets;
        COUNT_CRC:       return crc_errors;
        COUNT_FRAMING:   return framing_errors;
        COUNT_DROPPED:   return dropped_packets;
        COUNT_REBUILT:   return rebuilt_packets;
        COUNT_LOST:      return lost_packets;
        COUNT_REQUESTS:  return retx_requests;
        COUNT_QUEUED:    return retx_queued;
        COUNT_RELEASED:  return released_packets;
        COUNT_RETIRED:   return blocks_retired;
        COUNT_EITHER:    return good_or_dropped;
        default:         return ambiguous_count;
      endcase
    endfunction

    // A count at the end of a past cycle, zero before the last rst_n
    function longint count_at(int index, longint cycle);
      if (cycle < count_start)
        return 0;
      if (now - cycle > COUNT_HISTORY) begin
        error($sformatf("counter clear needs the counts of cycle %0d, which the model no longer keeps", cycle));
        return 0;
      end
      return count_history[cycle % COUNT_HISTORY][index];
    endfunction

    // Once a cycle, from the ingress call, for the cycle before
    function void record_counts(longint cycle);
      if (cycle < 0)
        return;
      for (int i = 0; i < COUNTS; i++) begin
        count_history[cycle % COUNT_HISTORY][i] = count_now(i);
        if (surely_open[i] && surely_at[i] <= cycle) begin
          surely_cleared[i] = count_now(i);
          surely_open[i]    = 0;
        end
        if (maybe_open[i] && maybe_at[i] <= cycle) begin
          maybe_cleared[i] = count_now(i);
          maybe_open[i]    = 0;
        end
      end
    endfunction

    // An outcome settled late changes a count as of the cycle of its event,
    // in the kept counts and in what the latest clear removed
    function void recount(int index, longint delta, longint cycle);
      longint oldest;
      oldest = now - COUNT_HISTORY;
      if (oldest < cycle)
        oldest = cycle;
      if (oldest < count_start)
        oldest = count_start;
      for (longint t = oldest; t < now; t++)
        count_history[t % COUNT_HISTORY][index] += delta;
      if (!surely_open[index] && surely_at[index] >= cycle)
        surely_cleared[index] += delta;
      if (!maybe_open[index] && maybe_at[index] >= cycle)
        maybe_cleared[index] += delta;
    endfunction

    // The bench has drained the design, which has taken every event that the
    // model counted so far
    function void settle_counts();
      count_settled  = now;
      settled_queued = retx_queued;
    endfunction

    // A write to COUNTER_CLEAR with bit 0 set, which the design took at one
    // clk edge from first to last, called once the write is acknowledged.
    // The design loses an event that its counter takes at that edge.
    function void clear_counters(longint first, longint last);
      for (int i = 0; i < COUNTS; i++) begin
        surely_at[i]   = first - count_delay(i, 1);
        maybe_at[i]    = last - count_delay(i, 0);
        if (surely_at[i] < count_settled && count_settled < first)
          surely_at[i] = count_settled;
        if (maybe_at[i] < surely_at[i])
          maybe_at[i] = surely_at[i];
        surely_open[i] = surely_at[i] >= now;
        maybe_open[i]  = maybe_at[i] >= now;
        if (!surely_open[i])
          surely_cleared[i] = count_at(i, surely_at[i]);
        if (!maybe_open[i])
          maybe_cleared[i] = count_at(i, maybe_at[i]);
        clear_met[i] = 0;
        if (surely_at[i] == maybe_at[i] && !maybe_open[i])
          clear_met[i] = maybe_cleared[i] - count_at(i, maybe_at[i] - 1);
      end
      clear_resolved = (count_settled < first) ? settled_queued : 0;
      clear_edge     = last;
    endfunction

    // What a counter must read once everything has settled
    function void count_range(int index, output longint least, output longint most);
      least = maybe_open[index] ? 0 : count_now(index) - maybe_cleared[index];
      most  = surely_open[index] ? 0 : count_now(index) - surely_cleared[index];
    endfunction

    // Requests sent or discarded since the clear: every request queued after
    // it, and at most every request not surely sent before it nor settled
    // before it by a drain
    function void resolved_range(output longint least, output longint most);
      longint earlier;
      earlier = surely_open[COUNT_REQUESTS] ? retx_requests : surely_cleared[COUNT_REQUESTS];
      if (clear_resolved > earlier)
        earlier = clear_resolved;
      least = maybe_open[COUNT_QUEUED] ? 0 : retx_queued - maybe_cleared[COUNT_QUEUED];
      most  = retx_queued - earlier;
    endfunction

    // CRC error flag (STATUS bit 2) once everything has settled. It is set
    // exactly when CRC_ERRORS has counted since the last clear or rst_n.
    function void crc_flag_range(output bit least, output bit most);
      longint count_least;
      longint count_most;
      count_range(COUNT_CRC, count_least, count_most);
      least = count_least > 0;
      most  = count_most > 0;
    endfunction

    // CRC_ERRORS as the design holds it after the clk edge of a cycle at or
    // after the latest clear. The counter takes a failure seven edges after
    // the model counts it, so this is exact while the history lasts.
    function longint crc_count_after(longint cycle);
      longint count;
      count = count_at(COUNT_CRC, cycle - count_delay(COUNT_CRC, 0));
      if (clear_edge >= 0 && cycle >= clear_edge)
        count -= surely_cleared[COUNT_CRC];
      return count;
    endfunction

    // Failures that CRC_ERRORS takes at the clk edge of one cycle
    function longint crc_taken_at(longint cycle);
      return count_at(COUNT_CRC, cycle - count_delay(COUNT_CRC, 0))
           - count_at(COUNT_CRC, cycle - 1 - count_delay(COUNT_CRC, 0));
    endfunction

    // The flag that a STATUS read taken by control at a clk edge can
    // return. A failure counted at that same edge may or may not show.
    function void crc_flag_read(longint taken, output bit least, output bit most);
      least = crc_count_after(taken - 1) > 0;
      most  = crc_count_after(taken) > 0;
    endfunction

    function bit [11:0] distance(bit [11:0] block, bit [11:0] from);
      return block - from;
    endfunction

    // Highest base that the design can have reached. Control grants against
    // twelve beats of egress credit, so at most four of the packets that the
    // model has released and the bench has not seen can be released in the
    // design. Two more are allowed for the report pipeline. While eg_ready
    // has been low for longer than that pipeline no beat leaves and no
    // credit returns, so only the three packets that fill the egress buffer
    // can have been released.
    function bit [11:0] base_high();
      int reach;
      reach = (eg_low_since >= 0 && now - eg_low_since > 16) ? 3 : 6;
      if (items.size() > reach && distance(items[reach].block, base) >= 2048)
        return items[reach].block;
      return base;
    endfunction

    // Ingress, one call per cycle in which the design accepts beats
    function void ingress(bit valid, bit sop, bit eop, beat_t data);
      record_counts(now - 1);
      if (!valid) begin
        if (in_packet) begin
          framing_errors++;
          in_packet = 0;
        end
        return;
      end
      if (sop) begin
        if (in_packet)
          framing_errors++;
        current            = '0;
        current[767:0]     = data;
        beat_count         = 1;
        in_packet          = 1;
        current_first_beat = now;
        current_counted    = would_count(data[11:0], data[15:12]);
        if (eop) begin
          framing_errors++;
          in_packet = 0;
        end
        return;
      end
      if (!in_packet) begin
        framing_errors++;
        return;
      end
      current[768*beat_count +: 768] = data;
      beat_count++;
      if (beat_count < 4) begin
        if (eop) begin
          framing_errors++;
          in_packet = 0;
        end
        return;
      end
      in_packet = 0;
      if (!eop) begin
        framing_errors++;
        return;
      end
      arrival(current);
    endfunction

    // A packet counts for the no-loss latency when every earlier data packet
    // has been released and every released one not yet seen counts too.
    function bit would_count(bit [11:0] block, bit [3:0] index);
      bit [11:0] next_block;
      int        next_index;
      if (index >= 12)
        return 0;
      if (uncounted_pending != 0)
        return 0;
      if (!base_valid)
        return index == 0;
      next_block = base;
      next_index = release_index;
      if (next_index >= 12) begin
        next_block = base + 1;
        next_index = 0;
      end
      return next_block == block && next_index == index;
    endfunction

    function void arrival(packet_t packet);
      bit [31:0] header;
      bit [11:0] block;
      bit [3:0]  index;
      bit [7:0]  slot;
      bit [11:0] ahead_distance;
      bit [11:0] low_distance;
      longint    report;

      if (!crc_good(packet)) begin
        crc_errors++;
        return;
      end
      header = packet[31:0];
      block  = header[11:0];
      index  = header[15:12];
      slot   = {block[3:0], index};
      report = now + report_delay;
      good_or_dropped++;
      if (loose)
        return;

      // The first good arrival since rst_n sets the base. The top judges
      // against the same block from that judgement on, before control's
      // base reaches it, so a stale packet right behind it is behind.
      if (!base_valid) begin
        base_valid     = 1;
        base           = block;
        base_low       = block;
        release_index  = 0;
        last_base_move = now;
        accept(packet, header, report);
        return;
      end

      ahead_distance = distance(block, base_high());
      low_distance   = distance(block, base_low);

      // Ahead of every window the design can have
      if (ahead_distance >= 16 && ahead_distance < 2048) begin
        if (now - last_high_move < margin)
          error($sformatf("arrival of block %0d ahead of the window too close to a base move", block));
        dropped_packets++;
        end_ahead();
        release_packets();
        return;
      end

      // Behind the model's base, retired or still retiring in the design. A
      // packet behind the window is never written, and only a good judgement
      // refuses the write of the packet after it, so a stale copy leaves the
      // slot free for the next packet of the window. A packet right behind a
      // good one for the same slot is a duplicate, dropped in accept.
      if (distance(block, base) >= 2048) begin
        if (low_distance < 16 && index >= 12 && !retired_good[block][index])
          ambiguous_count++;
        else
          dropped_packets++;
        return;
      end

      if (low_distance >= 16)
        error($sformatf("arrival of block %0d while block %0d may not have retired", block, block - 12'd16));
      accept(packet, header, report);
    endfunction

    function void accept(packet_t packet, bit [31:0] header, longint report);
      bit [11:0] block;
      bit [3:0]  index;
      bit [7:0]  slot;
      block = header[11:0];
      index = header[15:12];
      slot  = {block[3:0], index};

      if (blocks[block].good[index]) begin
        dropped_packets++;
        return;
      end
      if (index < 12 && blocks[block].rebuilt[index]) begin
        late_arrival(packet, header, block, index);
        return;
      end
      if (index < 12 && blocks[block].recovering && blocks[block].lost_set[index]) begin
        late_arrival(packet, header, block, index);
        return;
      end
      if (blocks[block].given_up) begin
        if (report - blocks[block].given_up_time < margin)
          error($sformatf("arrival for block %0d too close to its second timer expiry", block));
        dropped_packets++;
        return;
      end

      // Timing margins around the block's timers
      if (blocks[block].live && !blocks[block].ended &&
          (report > blocks[block].end_deadline - margin))
        error($sformatf("arrival for block %0d too close to its end timer", block));
      if (blocks[block].requested && popcount16(blocks[block].good) < 12 &&
          (report > blocks[block].retx_deadline - margin))
        error($sformatf("arrival for block %0d too close to its retransmission timer", block));
      if (blocks[block].late_live && popcount16(blocks[block].good) < 12 &&
          (report > blocks[block].alt_deadline - margin))
        error($sformatf("arrival for block %0d past the end timer of its first accepted packet", block));

      blocks[block].good[index] = 1;
      good_packets++;
      if (popcount16(blocks[block].good) == 12)
        settle_requests(block);
      slot_packet[slot]     = packet;
      slot_header[slot]     = header;
      slot_first_beat[slot] = current_first_beat;
      slot_counted[slot]    = current_counted;
      slot_alt_valid[slot]  = 0;
      if (!blocks[block].live) begin
        blocks[block].live = 1;
        if (!blocks[block].ended) begin
          blocks[block].end_deadline = report + 1 + end_timeout;
        end else begin
          blocks[block].late_live    = 1;
          blocks[block].alt_deadline = report + 1 + end_timeout;
        end
      end

      group_count++;
      if (block != base)
        end_through(block - 12'd1, report);
      if (index == 15)
        end_through(block, report);
      maybe_recover(block);
      release_packets();
    endfunction

    // A good arrival for a slot that recovery has taken. The design drops it
    // once the slot is reserved, and accepts it while the recovery has not
    // started, so the delivery may show either.
    function void late_arrival(packet_t packet, bit [31:0] header, bit [11:0] block, bit [3:0] index);
      bit [7:0] slot;
      bit       found;
      slot  = {block[3:0], index};
      found = 0;
      dropped_packets++;
      if (slot_alt_valid[slot])
        return;
      for (int i = 0; i < items.size(); i++) begin
        if (items[i].block == block && items[i].index == index) begin
          found = 1;
          if (items[i].rebuilt_ok && !items[i].received_ok) begin
            items[i].received_ok     = 1;
            items[i].settled_by_port = 1;
            items[i].received        = packet;
            items[i].header          = header;
            items[i].port_arrival    = now;
            items[i].recovered_at    = blocks[block].recovered_at;
          end
        end
      end
      if (!found && !released_before(block, index)) begin
        slot_alt_valid[slot]  = 1;
        slot_alt_packet[slot] = packet;
        slot_alt_header[slot] = header;
        slot_alt_arrival[slot] = now;
      end
    endfunction

    function bit released_before(bit [11:0] block, bit [3:0] index);
      if (block == base)
        return index < release_index;
      return distance(block, base) >= 2048;
    endfunction

    // End every block from the base up to and including last
    function void end_through(bit [11:0] last, longint report);
      bit [11:0] block;
      block = base;
      forever begin
        end_block(block, report);
        if (block == last)
          break;
        block++;
      end
    endfunction

    // A block short of twelve good packets is requested, one with no accepted
    // arrival too (bitmap ffff), since its packets may have been dropped
    // ahead of a full window
    function void end_block(bit [11:0] block, longint report);
      if (blocks[block].ended)
        return;
      blocks[block].ended = 1;
      if (popcount16(blocks[block].good) < 12) begin
        request_t request;
        blocks[block].requested     = 1;
        blocks[block].retx_deadline = report + 1 + retx_timeout;
        request.block    = block;
        request.bitmap   = ~blocks[block].good;
        request.group    = group_count;
        request.queued   = now;
        request.position = requests.size();
        request.settled  = -1;
        request.optional = rr_low || requests.size() >= 60 || any_optional();
        requests.push_back(request);
        retx_queued++;
      end
    endfunction

    function bit any_optional();
      foreach (requests[i])
        if (requests[i].optional)
          return 1;
      return 0;
    endfunction

    // An arrival ahead of the window ends every block of the design's window
    function void end_ahead();
      bit [11:0] high;
      bit [11:0] block;
      high = base_high();
      group_count++;
      block = base;
      for (int i = 0; i < 32; i++) begin
        if (distance(block, base_low) < 16) begin
          end_block(block, now + report_delay);
        end else if (distance(block, high) < 16) begin
          if (!blocks[block].ended)
            error($sformatf("block %0d may or may not be in the window at an arrival ahead of it", block));
        end
        block++;
      end
    endfunction

    function void maybe_recover(bit [11:0] block);
      bit [11:0] missing_data;
      int        lost [4];
      int        rows [4];
      int        count;
      int        parity_count;
      bit [7:0]  matrix [4][8];
      bit [7:0]  inverse [4][4];
      bit [7:0]  mixed [4][12];

      if (blocks[block].recovering || blocks[block].given_up)
        return;
      if (popcount16(blocks[block].good) < 12)
        return;
      missing_data = ~blocks[block].good[11:0];
      if (missing_data == 0)
        return;

      count = 0;
      for (int j = 0; j < 12; j++)
        if (missing_data[j]) begin
          lost[count] = j;
          count++;
        end
      parity_count = 0;
      for (int k = 0; k < 4; k++)
        if (blocks[block].good[12 + k] && parity_count < count) begin
          rows[parity_count] = k;
          parity_count++;
        end

      // Gauss-Jordan on [A | I] with A = C[K][L], no row exchanges
      for (int i = 0; i < count; i++)
        for (int c = 0; c < 2 * count; c++)
          matrix[i][c] = (c < count) ? cauchy(rows[i], lost[c]) : ((c - count == i) ? 8'h01 : 8'h00);
      for (int p = 0; p < count; p++) begin
        bit [7:0] scale;
        if (matrix[p][p] == 0) begin
          error("zero pivot in the recovery matrix");
          return;
        end
        scale = gf_inv(matrix[p][p]);
        for (int c = 0; c < 2 * count; c++)
          matrix[p][c] = gf_mul(matrix[p][c], scale);
        for (int i = 0; i < count; i++)
          if (i != p && matrix[i][p] != 0) begin
            bit [7:0] factor;
            factor = matrix[i][p];
            for (int c = 0; c < 2 * count; c++)
              matrix[i][c] = matrix[i][c] ^ gf_mul(factor, matrix[p][c]);
          end
      end
      // Inv[r][i], row r of the lost packets and column i of the parity rows
      for (int r = 0; r < count; r++)
        for (int i = 0; i < count; i++)
          inverse[r][i] = matrix[r][count + i];
      for (int r = 0; r < count; r++)
        for (int j = 0; j < 12; j++) begin
          mixed[r][j] = 0;
          for (int i = 0; i < count; i++)
            mixed[r][j] = mixed[r][j] ^ gf_mul(inverse[r][i], cauchy(rows[i], j));
        end

      for (int r = 0; r < count; r++) begin
        packet_t result;
        result = '0;
        for (int j = 0; j < 12; j++)
          if (!missing_data[j])
            result = result ^ scale_packet(slot_packet[{block[3:0], 4'(j)}], mixed[r][j]);
        for (int i = 0; i < count; i++)
          result = result ^ scale_packet(slot_packet[{block[3:0], 4'(12 + rows[i])}], inverse[r][i]);
        slot_rebuilt[{block[3:0], 4'(lost[r])}] = result;
        // Pass p rebuilds L[p*ACCUMULATORS] on and streams 48 survivor
        // beats, so this is the packet's earliest release
        slot_rebuilt_ready[{block[3:0], 4'(lost[r])}] = now + 48 * (r / accumulators + 1);
      end

      blocks[block].recovering    = 1;
      blocks[block].recovered_at  = now;
      blocks[block].lost_set      = missing_data;
      blocks[block].rebuilt       = missing_data;
      rebuilt_packets += count;
      settle_requests(block);
    endfunction

    function packet_t scale_packet(packet_t p, bit [7:0] coefficient);
      packet_t result;
      result = '0;
      if (coefficient == 0)
        return result;
      if (coefficient == 1)
        return p;
      for (int c = 0; c < 384; c++)
        result[8*c +: 8] = gf_mul(p[8*c +: 8], coefficient);
      return result;
    endfunction

    // Release sequencer of the base block
    function void release_packets();
      while (base_valid) begin
        while (release_index < 12) begin
          bit [7:0] slot;
          slot = {base[3:0], 4'(release_index)};
          if (blocks[base].good[release_index]) begin
            emit(slot, 0);
          end else if (blocks[base].rebuilt[release_index]) begin
            // A late arrival that the design may have taken instead of the
            // rebuilt packet can be released at once
            if (now < slot_rebuilt_ready[slot] && !slot_alt_valid[slot])
              return;
            emit(slot, 1);
          end else if (blocks[base].given_up) begin
            lost_packets++;
            gap_pending = 1;
          end else begin
            return;
          end
          release_index++;
        end
        if (!blocks[base].ended)
          return;
        retire();
      end
    endfunction

    function void emit(bit [7:0] slot, bit rebuilt);
      item_t item;
      item.block       = base;
      item.index       = release_index;
      item.gap         = gap_pending;
      item.received_ok = !rebuilt;
      item.rebuilt_ok  = rebuilt;
      item.settled_by_port = 0;
      item.header      = slot_header[slot];
      item.received    = slot_packet[slot];
      item.rebuilt     = slot_rebuilt[slot];
      item.first_beat  = rebuilt ? -1 : slot_first_beat[slot];
      item.counted     = rebuilt ? 0 : slot_counted[slot];
      item.port_arrival = 0;
      item.recovered_at = blocks[base].recovered_at;
      if (rebuilt && slot_alt_valid[slot]) begin
        item.received_ok     = 1;
        item.settled_by_port = 1;
        item.received        = slot_alt_packet[slot];
        item.header          = slot_alt_header[slot];
        item.port_arrival    = slot_alt_arrival[slot];
        slot_alt_valid[slot] = 0;
      end
      gap_pending = 0;
      items.push_back(item);
      pending_items[base]++;
      if (!item.counted)
        uncounted_pending++;
      released_packets++;
    endfunction

    function void retire();
      retired_t entry;
      int       skipped;
      skipped = 0;
      for (int i = 0; i < 12; i++)
        if (!blocks[base].good[i] && !blocks[base].rebuilt[i])
          skipped++;
      retired_good[base] = blocks[base].good;
      for (int i = 0; i < 16; i++)
        slot_alt_valid[{base[3:0], 4'(i)}] = 0;
      entry.block   = base;
      entry.retired = now;
      entry.skipped = skipped;
      retired_queue.push_back(entry);
      settle_requests(base);
      blocks[base] = '0;
      blocks_retired++;
      base++;
      release_index  = 0;
      last_base_move = now;
    endfunction

    // A request whose block changes before the request can have reached the
    // head of the queue may be dropped instead of sent
    function void settle_requests(bit [11:0] block);
      foreach (requests[i])
        if (requests[i].block == block) begin
          if (now - requests[i].queued < 60 + 8 * requests[i].position)
            requests[i].optional = 1;
          if (requests[i].settled < 0)
            requests[i].settled = now;
        end
    endfunction

    // Once a cycle, after the ingress call
    function void tick();
      bit [11:0] block;
      bit        changed;
      changed = 0;

      // End timers, and the second expiry of requested blocks
      block = base;
      for (int i = 0; i < 16 && base_valid; i++) begin
        if (blocks[block].live && !blocks[block].ended && now >= blocks[block].end_deadline) begin
          group_count++;
          end_through(block, now);
          maybe_recover(block);
          changed = 1;
        end
        if (blocks[block].requested && !blocks[block].given_up &&
            popcount16(blocks[block].good) < 12 && now >= blocks[block].retx_deadline) begin
          blocks[block].given_up      = 1;
          blocks[block].given_up_time = now;
          settle_requests(block);
          changed = 1;
        end
        block++;
      end
      if (base_valid)
        release_packets();

      // Lower bound of the design's base. A retired block counts once its
      // packets have left and its skips had time to pass.
      while (retired_queue.size() > 0) begin
        retired_t head;
        longint   ready;
        head  = retired_queue[0];
        if (pending_items[head.block] != 0)
          break;
        ready = head.retired;
        if (last_observed[head.block] > ready)
          ready = last_observed[head.block];
        if (last_settle > ready)
          ready = last_settle;
        ready += 16 + 4 * head.skipped;
        if (now < ready)
          break;
        last_settle = ready;
        base_low    = head.block + 12'd1;
        void'(retired_queue.pop_front());
      end
      if (retired_queue.size() == 0)
        base_low = base;

      // Moves of the highest base the design can have
      if (base_high() != last_high) begin
        last_high      = base_high();
        last_high_move = now;
      end
    endfunction

    function void note_eg_ready(bit ready);
      if (ready)
        eg_low_since = -1;
      else if (eg_low_since < 0)
        eg_low_since = now;
    endfunction

    function void note_rr_ready(bit ready);
      if (ready && !rr_last)
        sent_since_rise = 0;
      rr_last = ready;
      if (!ready) begin
        rr_low = 1;
        foreach (requests[i])
          requests[i].optional = 1;
      end else if (requests.size() == 0) begin
        rr_low = 0;
      end
    endfunction

    // The bench may send the first beat of a packet of this block now
    function bit may_enter(bit [11:0] block, bit allow_ahead);
      if (!base_valid)
        return 1;
      if (distance(block, base_low) < 16)
        return 1;
      if (distance(block, base) >= 2048)
        return 1;
      if (allow_ahead && distance(block, base_high()) >= 16 && distance(block, base_high()) < 2048 &&
          now - last_high_move > margin)
        return 1;
      return 0;
    endfunction

    // Build the packet that egress must show for one outcome
    function packet_t expected_packet(item_t item, bit rebuilt);
      packet_t result;
      result = rebuilt ? item.rebuilt : item.received;
      if (rebuilt)
        result[31:0] = {16'h0000, item.index, item.block};
      else
        result[31:0] = item.header;
      result[3071:3040] = {30'd0, item.gap, rebuilt};
      return result;
    endfunction

    // Check one delivered packet
    function bit observe(packet_t got, longint first_beat, output string text);
      item_t   item;
      bit      rebuilt;
      packet_t want;
      text = "";
      if (items.size() == 0) begin
        text = $sformatf("unexpected packet, header %08h status %08h", got[31:0], got[3071:3040]);
        return 0;
      end
      item    = items.pop_front();
      rebuilt = got[3040];
      pending_items[item.block]--;
      last_observed[item.block] = now;
      if (!item.counted)
        uncounted_pending--;
      if (rebuilt ? !item.rebuilt_ok : !item.received_ok)
        rebuilt = !rebuilt;
      want = expected_packet(item, rebuilt);
      if (item.settled_by_port && !rebuilt) begin
        // The late arrival was accepted before recovery took its slot
        dropped_packets--;
        good_packets++;
        rebuilt_packets--;
        recount(COUNT_DROPPED, -1, item.port_arrival);
        recount(COUNT_GOOD, 1, item.port_arrival);
        recount(COUNT_REBUILT, -1, item.recovered_at);
      end
      if (got != want) begin
        int first;
        int count;
        first = -1;
        count = 0;
        for (int n = 0; n < 384; n++)
          if (got[8*n +: 8] != want[8*n +: 8]) begin
            if (first < 0)
              first = n;
            count++;
          end
        text = $sformatf("block %0d packet %0d (%s): %0d bytes differ, first at byte %0d (got %02h, want %02h); header %08h want %08h, status %08h want %08h",
                         item.block, item.index, rebuilt ? "rebuilt" : "received", count, first,
                         got[8*first +: 8], want[8*first +: 8], got[31:0], want[31:0],
                         got[3071:3040], want[3071:3040]);
        return 0;
      end
      delivered_blocks[item.block]++;
      if (item.counted) begin
        int latency;
        latency = int'(first_beat - item.first_beat);
        counted_packets++;
        if (latency > max_latency)
          max_latency = latency;
        if (latency_limit > 0 && latency > latency_limit) begin
          text = $sformatf("block %0d packet %0d: no-loss latency %0d cycles", item.block, item.index, latency);
          return 0;
        end
      end
      return 1;
    endfunction

    // Check one request
    function bit observe_request(bit [11:0] block, bit [15:0] bitmap, output string text);
      int match;
      match = -1;
      text  = "";
      foreach (requests[i])
        if (match < 0 && requests[i].block == block && requests[i].bitmap == bitmap)
          match = i;
      if (match < 0) begin
        text = $sformatf("unexpected request for block %0d bitmap %04h", block, bitmap);
        return 0;
      end
      for (int i = 0; i < match; i++)
        if (!requests[i].optional && requests[i].group != requests[match].group) begin
          text = $sformatf("request for block %0d sent before the one for block %0d", block, requests[i].block);
          return 0;
        end
      // Only the few requests already past the head when rr_ready fell may
      // leave after their block was settled
      sent_since_rise++;
      if (requests[match].settled >= 0 && now - requests[match].settled > 40 && sent_since_rise > 4) begin
        text = $sformatf("request for block %0d sent %0d cycles after the block was given up, retired or reached twelve good packets",
                         block, now - requests[match].settled);
        return 0;
      end
      begin
        request_t kept[$];
        for (int i = 0; i < requests.size(); i++)
          if (i != match && (i > match || requests[i].group == requests[match].group))
            kept.push_back(requests[i]);
        requests = kept;
      end
      retx_requests++;
      return 1;
    endfunction

    function int mandatory_requests();
      int n;
      n = 0;
      foreach (requests[i])
        if (!requests[i].optional)
          n++;
      return n;
    endfunction

    // Nothing left that the design still has to show
    function bit quiet();
      bit [11:0] block;
      if (items.size() != 0 || mandatory_requests() != 0)
        return 0;
      if (!base_valid)
        return 1;
      block = base;
      for (int i = 0; i < 16; i++) begin
        if (blocks[block].live || blocks[block].ended)
          return 0;
        block++;
      end
      return 1;
    endfunction

  endclass

endpackage
