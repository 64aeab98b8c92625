// Zofingen-TXD testbench package
package txd_tb_pkg;

  import txd_ref_pkg::*;

  // MAC feed
  typedef struct {
    word_t      word;
    logic [7:0] parity_flip;
  } mac_word_t;

  mac_word_t mac_queue [4][$];
  word_t mac_presented [4][$];
  int mac_rate_milli [4] = '{1000, 1000, 1000, 1000};
  bit mac_hold [4] = '{0, 0, 0, 0};
  bit mac_idle_noise = 1;
  int mac_errors = 0;
  int mac_reset_drops = 0;
  int mac_reset_credits = 0;

  // MAC configuration registers 0x00 to 0x0F, and the MAC's own ID at 0xFF
  localparam logic [31:0] MAC_CFG_ID = 32'h4D41_4331;
  localparam int MAC_CFG_REGISTERS = 16;
  logic [31:0] mac_cfg_value [MAC_CFG_REGISTERS];

  function automatic logic [31:0] mac_cfg_expected(logic [7:0] address);
    if (address == 8'hFF)
      return MAC_CFG_ID;
    if (address < MAC_CFG_REGISTERS)
      return mac_cfg_value[address];
    return '0;
  endfunction

  // random numbers
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random64() % 64'(high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [511:0] random_word();
    logic [511:0] data;
    for (int k = 0; k < 8; k++)
      data[64*k +: 64] = random64();
    return data;
  endfunction

  // frame construction
  int frame_tag = 1;

  function automatic logic [63:0] header_slot(int source, int destination, int sequence_number);
    logic [63:0] header;
    header = '0;
    header[9:0] = 10'(source);
    header[19:10] = 10'(destination);
    header[23:20] = 4'(random64());
    header[39:24] = 16'(sequence_number);
    return header;
  endfunction

  // attr carries the frame tag and request index, to name a transfer in a report
  function automatic logic [63:0] command_slot(logic [3:0] opcode, int data_slots, int tag, int index);
    logic [63:0] command;
    command = '0;
    command[3:0] = opcode;
    if (opcode == OP_WRITE)
      command[8:4] = 5'(data_slots - 1);
    command[31:16] = 16'(random64());
    command[39:32] = 8'(index);
    // Fill the top byte from the tag's low byte, so that every attr bit toggles.
    command[63:40] = {8'(tag) ^ 8'hA5, 16'(tag)};
    return command;
  endfunction

  class frame_builder;
    logic [63:0] slots[$];
    int commands[$];
    int tag;
    int requests;

    function new(int source, int destination, int sequence_number);
      tag = frame_tag++;
      requests = 0;
      slots.push_back(header_slot(source, destination, sequence_number));
    endfunction

    function void add_read();
      commands.push_back(slots.size());
      slots.push_back(command_slot(OP_READ, 0, tag, requests++));
      slots.push_back(random64());
    endfunction

    function void add_atomic(logic [3:0] opcode);
      int length;
      length = (opcode == OP_COMPARE_SWAP) ? 4 : 3;
      commands.push_back(slots.size());
      slots.push_back(command_slot(opcode, 0, tag, requests++));
      for (int k = 1; k < length; k++)
        slots.push_back(random64());
    endfunction

    function void add_write(int data_slots);
      commands.push_back(slots.size());
      slots.push_back(command_slot(OP_WRITE, data_slots, tag, requests++));
      for (int k = 0; k < data_slots + 1; k++)
        slots.push_back(random64());
    endfunction

    function void add_random_atomic();
      case (random_range(0, 2))
        0: add_atomic(OP_FETCH_ADD);
        1: add_atomic(OP_SWAP);
        default: add_atomic(OP_COMPARE_SWAP);
      endcase
    endfunction

    // throughput mix of reads, atomics and writes of 8 to 256 bytes
    function int mix_length(output int kind, output int data_slots);
      kind = random_range(0, 2);
      data_slots = random_range(1, 32);
      case (kind)
        0: return 2;
        1: return 3;
        default: return 3 + data_slots;
      endcase
    endfunction

    function void add_mix(int count);
      int kind;
      int data_slots;
      int length;
      logic [3:0] opcode;
      for (int r = 0; r < count; r++) begin
        length = mix_length(kind, data_slots);
        if (kind == 1) begin
          case (random_range(0, 2))
            0: opcode = OP_FETCH_ADD;
            1: opcode = OP_SWAP;
            default: opcode = OP_COMPARE_SWAP;
          endcase
          length = (opcode == OP_COMPARE_SWAP) ? 4 : 3;
        end

        // close the frame before it would pass 2,048 bytes
        if (slots.size() + length > 256)
          return;

        case (kind)
          0: add_read();
          1: add_atomic(opcode);
          default: add_write(data_slots);
        endcase
      end
    endfunction

    function int word_count();
      return (slots.size() + 7) / 8;
    endfunction

    function void words(ref mac_word_t out[$]);
      mac_word_t item;
      int count;
      count = word_count();
      for (int w = 0; w < count; w++) begin
        item.word.data = random_word();
        for (int k = 0; k < 8; k++)
          if (8*w + k < slots.size())
            item.word.data[64*k +: 64] = slots[8*w + k];
        item.word.sop = (w == 0);
        item.word.eop = (w == count - 1);
        item.word.mty = (w == count - 1) ? 6'(8 * (8 * count - slots.size())) : 6'd0;
        item.word.status = '0;
        item.word.par = '0;
        item.parity_flip = '0;
        out.push_back(item);
      end
    endfunction
  endclass

  function automatic void push_words(int port, ref mac_word_t words[$]);
    foreach (words[w])
      mac_queue[port].push_back(words[w]);
  endfunction

  function automatic void push_frame(int port, frame_builder frame);
    mac_word_t words[$];
    frame.words(words);
    push_words(port, words);
  endfunction

  function automatic mac_word_t stray_word();
    mac_word_t item;
    item.word.data = random_word();
    item.word.sop = 0;
    item.word.eop = random_chance(50);
    item.word.mty = '0;
    item.word.status = '0;
    item.word.par = '0;
    item.parity_flip = '0;
    return item;
  endfunction

  // scoreboard states of a frame
  typedef enum int {
    FRAME_MUST,
    FRAME_MAYBE,
    FRAME_ACCEPTED,
    FRAME_REJECTED
  } frame_state_t;

  typedef enum int {
    GROUP_ONE_OF,
    GROUP_PREFIX,
    GROUP_SWITCH
  } group_kind_t;

  int bench_errors = 0;

  function automatic void bench_error(string message);
    bench_errors++;
    $display("[%t] MISMATCH %s", $realtime, message);
    $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  class tracked_frame;
    frame item;
    frame_state_t state;
    int group;
    int pending;
    int last_word_cycle;
    int word_span;
    int done_cycle;
    int last_request_done;
    bit probe;
    bit pass_before;
    bit local_drop;
  endclass

  class expected_transfer;
    tracked_frame owner;
    request item;
  endclass

  class burst_record;
    tracked_frame owner;
    request item;
    int port;
    int beat;
    int header_cycle;
  endclass

  class beat_record;
    int port;
    logic [511:0] data;
    bit last;
    int cycle;
  endclass

  class frame_group;
    group_kind_t kind;
    tracked_frame members[$];
  endclass

  class scoreboard;
    expected_transfer ra_expect [4][$];
    expected_transfer wh_expect [4][$];
    burst_record bursts[$];
    beat_record beats[$];
    frame_group groups[int];
    port_counters counters [4];
    tracked_frame done_frames[$];
    int wd_open_port;
    int early_beats;
    int paired_beats;

    function new();
      for (int p = 0; p < 4; p++)
        counters[p] = new;
      wd_open_port = -1;
      early_beats = 0;
      paired_beats = 0;
    endfunction

    function void clear();
      for (int p = 0; p < 4; p++) begin
        ra_expect[p].delete();
        wh_expect[p].delete();
        counters[p].clear();
      end
      bursts.delete();
      beats.delete();
      groups.delete();
      wd_open_port = -1;
    endfunction

    function int outstanding();
      int count;
      count = bursts.size() + beats.size();
      for (int p = 0; p < 4; p++)
        count += ra_expect[p].size() + wh_expect[p].size();
      return count;
    endfunction

    function int must_outstanding();
      int count;
      count = bursts.size() + beats.size();
      for (int p = 0; p < 4; p++) begin
        foreach (ra_expect[p][k])
          if (ra_expect[p][k].owner.state != FRAME_MAYBE)
            count++;
        foreach (wh_expect[p][k])
          if (wh_expect[p][k].owner.state != FRAME_MAYBE)
            count++;
      end
      return count;
    endfunction

    // a frame that passed the local rules, with its window verdict or a group
    function tracked_frame add(frame item, int verdict, int group, group_kind_t kind, int cycle);
      tracked_frame record;
      expected_transfer entry;

      record = new;
      record.item = item;
      record.group = group;
      record.pending = item.requests.size();
      record.last_word_cycle = cycle;
      record.done_cycle = -1;
      record.last_request_done = 0;
      record.probe = 0;
      record.pass_before = 0;
      record.local_drop = 0;

      if (group >= 0) begin
        record.state = FRAME_MAYBE;
        if (!groups.exists(group)) begin
          groups[group] = new;
          groups[group].kind = kind;
        end
        groups[group].members.push_back(record);
      end
      else if (verdict != 0) begin
        record.state = FRAME_MUST;
        counters[item.port].value[COUNT_ACCEPTED]++;
      end
      else begin
        record.state = FRAME_REJECTED;
        counters[item.port].value[COUNT_WINDOW_REJECTS]++;
        return record;
      end

      foreach (item.requests[r]) begin
        entry = new;
        entry.owner = record;
        entry.item = item.requests[r];
        if (entry.item.stream() == STREAM_RA)
          ra_expect[item.port].push_back(entry);
        else
          wh_expect[item.port].push_back(entry);
      end
      return record;
    endfunction

    function void drop_entries(tracked_frame record);
      int port;
      port = record.item.port;
      for (int k = ra_expect[port].size() - 1; k >= 0; k--)
        if (ra_expect[port][k].owner == record)
          ra_expect[port].delete(k);
      for (int k = wh_expect[port].size() - 1; k >= 0; k--)
        if (wh_expect[port][k].owner == record)
          wh_expect[port].delete(k);
    endfunction

    function void set_state(tracked_frame record, bit accepted);
      if (record.state != FRAME_MAYBE) begin
        if ((record.state == FRAME_REJECTED) == accepted)
          bench_error($sformatf("frame tag %0d of port %0d resolved both ways in its group",
                                record.item.serial, record.item.port));
        return;
      end
      if (accepted) begin
        record.state = FRAME_ACCEPTED;
        counters[record.item.port].value[COUNT_ACCEPTED]++;
      end
      else begin
        record.state = FRAME_REJECTED;
        if (record.local_drop)
          counters[record.item.port].local_drop(CAUSE_HEADER);
        else
          counters[record.item.port].value[COUNT_WINDOW_REJECTS]++;
        drop_entries(record);
      end
    endfunction

    // A switch member lies before the switch when its outcome is the one that the old value gives.
    function void set_side(tracked_frame record, bit early);
      set_state(record, early == record.pass_before);
    endfunction

    // settle a maybe frame and what its group implies for the others
    function void resolve(tracked_frame record, bit accepted);
      frame_group group;
      int position;
      int undecided;
      tracked_frame last;

      set_state(record, accepted);
      group = groups[record.group];
      position = -1;
      foreach (group.members[m])
        if (group.members[m] == record)
          position = m;

      if (group.kind == GROUP_ONE_OF) begin
        if (accepted) begin
          foreach (group.members[m])
            if (m != position)
              set_state(group.members[m], 0);
        end
        else begin
          undecided = 0;
          foreach (group.members[m])
            if (group.members[m].state == FRAME_MAYBE) begin
              undecided++;
              last = group.members[m];
            end
          if (undecided == 1) begin
            bit any_accepted;
            any_accepted = 0;
            foreach (group.members[m])
              if (group.members[m].state == FRAME_ACCEPTED)
                any_accepted = 1;
            if (!any_accepted)
              set_state(last, 1);
          end
        end
      end
      else if (group.kind == GROUP_PREFIX) begin
        if (accepted) begin
          for (int m = 0; m < position; m++)
            set_state(group.members[m], 1);
        end
        else begin
          for (int m = position + 1; m < group.members.size(); m++)
            set_state(group.members[m], 0);
        end
      end
      else begin
        if (accepted == record.pass_before) begin
          for (int m = 0; m < position; m++)
            set_side(group.members[m], 1);
        end
        else begin
          for (int m = position + 1; m < group.members.size(); m++)
            set_side(group.members[m], 0);
        end
      end
    endfunction

    // find the expected entry for a transfer, settling maybe frames on the way
    function expected_transfer match(ref expected_transfer expected[$], input logic [511:0] data,
                                     input stream_t stream, input string name, input int port);
      expected_transfer head;
      logic [511:0] want;
      while (expected.size() > 0) begin
        head = expected[0];
        want = (stream == STREAM_RA) ? 512'(head.item.ra_data()) : 512'(head.item.wh_data());
        if (want == data) begin
          if (head.owner.state == FRAME_MAYBE)
            resolve(head.owner, 1);
          void'(expected.pop_front());
          return head;
        end
        if (head.owner.state != FRAME_MAYBE) begin
          bench_error($sformatf("%s port %0d: got %s, expected %s", name, port,
                                describe(data), describe(want)));
          void'(expected.pop_front());
          return null;
        end
        resolve(head.owner, 0);
      end
      bench_error($sformatf("%s port %0d: unexpected transfer %s", name, port, describe(data)));
      return null;
    endfunction

    function string describe(logic [511:0] data);
      return $sformatf("tag %0d request %0d opcode %0h (command %h address %h)",
                       data[55:40], data[39:32], data[3:0], data[63:0], data[127:64]);
    endfunction

    function void request_done(tracked_frame owner, request item, int cycle);
      owner.pending--;
      if (item.index == owner.item.requests.size() - 1) begin
        owner.done_cycle = cycle;
        owner.last_request_done = 1;
      end
      if (owner.pending == 0)
        done_frames.push_back(owner);
    endfunction

    function void on_ra(int port, logic [255:0] data, int cycle);
      expected_transfer entry;
      entry = match(ra_expect[port], 512'(data), STREAM_RA, "fab_ra", port);
      if (entry != null)
        request_done(entry.owner, entry.item, cycle);
    endfunction

    function void on_wh(int port, logic [127:0] data, int cycle);
      expected_transfer entry;
      burst_record burst;
      entry = match(wh_expect[port], 512'(data), STREAM_WH, "fab_wh", port);
      if (entry == null)
        return;
      burst = new;
      burst.owner = entry.owner;
      burst.item = entry.item;
      burst.port = port;
      burst.beat = 0;
      burst.header_cycle = cycle;
      bursts.push_back(burst);
      pair(cycle);
    endfunction

    function void on_wd(int port, logic [511:0] data, bit last, int cycle);
      beat_record beat;
      if (wd_open_port >= 0 && port != wd_open_port)
        bench_error($sformatf("fab_wd: port %0d beat inside the burst of port %0d", port, wd_open_port));
      wd_open_port = last ? -1 : port;
      beat = new;
      beat.port = port;
      beat.data = data;
      beat.last = last;
      beat.cycle = cycle;
      beats.push_back(beat);
      pair(cycle);
    endfunction

    // Headers and bursts pair by order alone, and beats can arrive before their header, so each
    // beat waits here until the header of its burst has arrived.
    function void pair(int cycle);
      burst_record burst;
      beat_record beat;
      int tag;
      bit want_last;
      while (bursts.size() > 0 && beats.size() > 0) begin
        burst = bursts[0];
        beat = beats.pop_front();
        tag = int'(burst.item.slots[0][55:40]);
        paired_beats++;
        if (beat.cycle < burst.header_cycle)
          early_beats++;

        // compare with the header's write
        if (beat.port != burst.port)
          bench_error($sformatf("fab_wd: beat from port %0d, header order expects port %0d (tag %0d)",
                                beat.port, burst.port, tag));
        if (beat.data != burst.item.wd_data(burst.beat))
          bench_error($sformatf("fab_wd port %0d: data of beat %0d of tag %0d request %0d differs (cycle %0d, header %0d)",
                                beat.port, burst.beat, tag, burst.item.index, beat.cycle, burst.header_cycle));
        want_last = (burst.beat == burst.item.beats() - 1);
        if (beat.last != want_last)
          bench_error($sformatf("fab_wd port %0d: last is %0d on beat %0d of %0d (tag %0d)",
                                beat.port, beat.last, burst.beat, burst.item.beats(), tag));

        // a write is done once its header and every beat have been transferred
        burst.beat++;
        if (burst.beat == burst.item.beats() || beat.last) begin
          void'(bursts.pop_front());
          request_done(burst.owner, burst.item, cycle);
        end
      end
    endfunction

    // length of the burst that a first beat on the port opens, 0 where it is not yet known
    function int opening_burst_beats(int port);
      if (beats.size() > 0)
        return 0;
      if (bursts.size() > 0)
        return bursts[0].item.beats();
      if (wh_expect[port].size() > 0)
        return wh_expect[port][0].item.beats();
      return 0;
    endfunction

    // writes that must still move on fab_wh or fab_wd
    function int writes_outstanding();
      int count;
      count = bursts.size() + beats.size();
      for (int p = 0; p < 4; p++)
        foreach (wh_expect[p][k])
          if (wh_expect[p][k].owner.state != FRAME_MAYBE)
            count++;
      return count;
    endfunction

    // whole bursts that wait for their headers
    function int whole_bursts_ahead();
      int count;
      count = 0;
      foreach (beats[k])
        count += int'(beats[k].last);
      return count;
    endfunction

    // settle what never came as rejected, then check each group
    function void settle();
      int accepted;
      for (int p = 0; p < 4; p++) begin
        while (ra_expect[p].size() > 0 && ra_expect[p][0].owner.state == FRAME_MAYBE)
          resolve(ra_expect[p][0].owner, 0);
        while (wh_expect[p].size() > 0 && wh_expect[p][0].owner.state == FRAME_MAYBE)
          resolve(wh_expect[p][0].owner, 0);
      end
      foreach (groups[g]) begin
        accepted = 0;
        foreach (groups[g].members[m]) begin
          if (groups[g].members[m].state == FRAME_MAYBE)
            set_state(groups[g].members[m], 0);
          if (groups[g].members[m].state == FRAME_ACCEPTED)
            accepted++;
        end
        if (groups[g].kind == GROUP_ONE_OF && accepted != 1)
          bench_error($sformatf("group %0d: %0d of %0d duplicates accepted, exactly one expected",
                                g, accepted, groups[g].members.size()));
      end
      groups.delete();
    endfunction

    function void report_outstanding();
      for (int p = 0; p < 4; p++) begin
        if (ra_expect[p].size() > 0)
          bench_error($sformatf("fab_ra port %0d: %0d requests never sent, first %s", p,
                                ra_expect[p].size(), describe(512'(ra_expect[p][0].item.ra_data()))));
        if (wh_expect[p].size() > 0)
          bench_error($sformatf("fab_wh port %0d: %0d writes never sent, first %s", p,
                                wh_expect[p].size(), describe(512'(wh_expect[p][0].item.wh_data()))));
      end
      if (bursts.size() > 0)
        bench_error($sformatf("fab_wd: %0d bursts unfinished, first of port %0d", bursts.size(), bursts[0].port));
      if (beats.size() > 0)
        bench_error($sformatf("fab_wd: %0d beats with no header, first of port %0d in cycle %0d", beats.size(),
                              beats[0].port, beats[0].cycle));
    endfunction
  endclass

endpackage
