// Zofingen-TXD reference model
package txd_ref_pkg;

  // drop causes
  localparam int CAUSE_NONE = 0;
  localparam int CAUSE_MAC = 1;
  localparam int CAUSE_PARITY = 2;
  localparam int CAUSE_FRAMING = 3;
  localparam int CAUSE_OVERSIZE = 4;
  localparam int CAUSE_HEADER = 5;
  localparam int CAUSE_REQUEST = 6;
  localparam int CAUSE_LENGTH = 7;

  localparam int MAX_FRAME_WORDS = 32;
  localparam int SOURCES = 1024;

  // opcodes
  localparam logic [3:0] OP_READ = 4'h1;
  localparam logic [3:0] OP_FETCH_ADD = 4'h2;
  localparam logic [3:0] OP_SWAP = 4'h3;
  localparam logic [3:0] OP_COMPARE_SWAP = 4'h4;
  localparam logic [3:0] OP_WRITE = 4'h8;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_NODE_ID = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_COUNTERS = 16'h0100;
  localparam logic [15:0] ADDR_MAC_CFG = 16'h0200;
  localparam logic [15:0] ADDR_WINDOW = 16'h1000;
  localparam logic [31:0] BLOCK_ID = 32'h5A54_0001;

  // port counters
  localparam int COUNT_ACCEPTED = 0;
  localparam int COUNT_LOCAL_DROPS = 1;
  localparam int COUNT_WINDOW_REJECTS = 2;
  localparam int COUNT_WORDS = 3;
  localparam int COUNT_STRAYS = 4;
  localparam int COUNT_LAST_CAUSE = 5;
  localparam int COUNTERS = 6;

  typedef enum int {
    STREAM_RA = 0,
    STREAM_WH = 1
  } stream_t;

  // one word at the MAC pins
  typedef struct {
    logic [511:0] data;
    logic [7:0]   par;
    logic         sop;
    logic         eop;
    logic [5:0]   mty;
    logic [2:0]   status;
  } word_t;

  function automatic logic [63:0] slot_of(logic [511:0] data, int k);
    return data[64*k +: 64];
  endfunction

  function automatic logic [7:0] parity_of(logic [511:0] data);
    logic [7:0] par;
    for (int k = 0; k < 8; k++)
      par[k] = ^data[64*k +: 64];
    return par;
  endfunction

  // request length in slots from its command slot, 0 for a bad command
  function automatic int request_slots(logic [63:0] command);
    logic [3:0] opcode;
    logic [4:0] dlen;
    opcode = command[3:0];
    dlen = command[8:4];
    if (command[15:9] != 0)
      return 0;
    if (opcode != OP_WRITE && dlen != 0)
      return 0;
    case (opcode)
      OP_READ: return 2;
      OP_FETCH_ADD: return 3;
      OP_SWAP: return 3;
      OP_COMPARE_SWAP: return 4;
      OP_WRITE: return 3 + int'(dlen);
      default: return 0;
    endcase
  endfunction

  class request;
    int index;
    logic [63:0] slots[$];

    function logic [3:0] opcode();
      return slots[0][3:0];
    endfunction

    function stream_t stream();
      return (opcode() == OP_WRITE) ? STREAM_WH : STREAM_RA;
    endfunction

    function logic [255:0] ra_data();
      logic [255:0] data;
      data = '0;
      foreach (slots[k])
        data[64*k +: 64] = slots[k];
      return data;
    endfunction

    function logic [127:0] wh_data();
      return {slots[1], slots[0]};
    endfunction

    function int data_slots();
      return slots.size() - 2;
    endfunction

    function int beats();
      return (data_slots() + 7) / 8;
    endfunction

    // beat b carries data slots 8b to 8b+7, zero past the length
    function logic [511:0] wd_data(int b);
      logic [511:0] data;
      data = '0;
      for (int k = 0; k < 8; k++)
        if (8*b + k < data_slots())
          data[64*k +: 64] = slots[2 + 8*b + k];
      return data;
    endfunction
  endclass

  class frame;
    int port;
    int serial;
    word_t words[$];
    bit cut_by_sop;
    int cause;
    logic [9:0] source;
    logic [15:0] sequence_number;
    request requests[$];

    function int slot_count();
      int last_slots;
      if (words.size() == 0)
        return 0;
      last_slots = 8 - int'(words[words.size()-1].mty) / 8;
      return 8 * (words.size() - 1) + last_slots;
    endfunction

    function logic [63:0] slot(int n);
      return slot_of(words[n / 8].data, n % 8);
    endfunction

    // apply every local rule and keep the lowest cause code
    function void judge(logic [9:0] node_id);
      int found;
      logic [63:0] header;
      word_t last;

      found = CAUSE_NONE;
      last = words[words.size()-1];
      header = slot(0);
      source = header[9:0];
      sequence_number = header[39:24];
      requests.delete();

      if (!cut_by_sop && last.status != 0)
        found = CAUSE_MAC;

      if (found == CAUSE_NONE)
        foreach (words[w])
          if (words[w].par != parity_of(words[w].data))
            found = CAUSE_PARITY;

      if (found == CAUSE_NONE && (cut_by_sop || last.mty[2:0] != 0))
        found = CAUSE_FRAMING;

      if (found == CAUSE_NONE && words.size() > MAX_FRAME_WORDS)
        found = CAUSE_OVERSIZE;

      if (found == CAUSE_NONE && (header[19:10] != node_id || header[63:40] != 0))
        found = CAUSE_HEADER;

      if (found == CAUSE_NONE)
        found = parse_requests();

      cause = found;
      if (cause != CAUSE_NONE)
        requests.delete();
    endfunction

    // walk the requests from slot 1 to the last valid slot
    function int parse_requests();
      int position;
      int total;
      int length;
      request item;

      total = slot_count();
      position = 1;
      if (position >= total)
        return CAUSE_LENGTH;
      while (position < total) begin
        length = request_slots(slot(position));
        if (length == 0)
          return CAUSE_REQUEST;
        if (position + length > total)
          return CAUSE_LENGTH;
        item = new;
        item.index = requests.size();
        for (int k = 0; k < length; k++)
          item.slots.push_back(slot(position + k));
        requests.push_back(item);
        position += length;
      end
      return CAUSE_NONE;
    endfunction
  endclass

  // frame tracking of one port's word stream
  class port_tracker;
    int port;
    frame open_frame;
    int serial;

    function new(int port_number);
      port = port_number;
      serial = 0;
    endfunction

    function void clear();
      open_frame = null;
    endfunction

    // returns the frames that this word closes, and whether it was stray
    function void push(word_t word, ref frame closed[$], output bit stray);
      stray = 0;
      if (word.sop) begin
        if (open_frame != null) begin
          open_frame.cut_by_sop = 1;
          closed.push_back(open_frame);
        end
        open_frame = new;
        open_frame.port = port;
        open_frame.serial = serial++;
        open_frame.cut_by_sop = 0;
      end
      else if (open_frame == null) begin
        stray = 1;
        return;
      end
      open_frame.words.push_back(word);
      if (word.eop) begin
        closed.push_back(open_frame);
        open_frame = null;
      end
    endfunction
  endclass

  // source window, each entry in its register format
  class window_table;
    logic [31:0] entry [SOURCES];

    function void clear();
      foreach (entry[s])
        entry[s] = '0;
    endfunction

    function new();
      clear();
    endfunction

    function logic [31:0] read(int source);
      return entry[source];
    endfunction

    function void write(int source, logic [31:0] value);
      entry[source] = value;
    endfunction

    function bit check(int source, logic [15:0] sequence_number);
      logic [15:0] base;
      logic [14:0] map;
      logic [15:0] distance;
      int run;

      base = entry[source][15:0];
      map = entry[source][30:16];

      if (!entry[source][31]) begin
        if (!entry[source][16])
          entry[source] = {15'h0, 1'b1, sequence_number};
        return 0;
      end

      distance = sequence_number - base;
      if (distance == 0) begin
        run = 0;
        while (run < 15 && map[run])
          run++;
        base = base + 16'(1 + run);
        map = (run == 15) ? 15'h0 : 15'(map >> (1 + run));
        entry[source] = {1'b1, map, base};
        return 1;
      end
      if (distance <= 15 && !map[distance - 1]) begin
        map[distance - 1] = 1'b1;
        entry[source] = {1'b1, map, base};
        return 1;
      end
      return 0;
    endfunction
  endclass

  function automatic logic [31:0] window_value(bit enable, logic [15:0] base, logic [14:0] map);
    return {enable, map, base};
  endfunction

  // counters of one port
  class port_counters;
    int unsigned value [COUNTERS];

    function void clear();
      foreach (value[n])
        value[n] = 0;
    endfunction

    function new();
      clear();
    endfunction

    function void local_drop(int cause);
      value[COUNT_LOCAL_DROPS]++;
      value[COUNT_LAST_CAUSE] = cause;
    endfunction
  endclass

  // register decode, with whether a write is legal
  function automatic bit register_exists(logic [15:0] address, output bit writable);
    writable = 0;
    if (address == ADDR_ID || address == ADDR_STATUS)
      return 1;
    if (address == ADDR_NODE_ID) begin
      writable = 1;
      return 1;
    end
    if (address[15:6] == ADDR_COUNTERS[15:6] && address[3:0] < COUNTERS)
      return 1;
    if (address[15:8] == ADDR_MAC_CFG[15:8]) begin
      writable = 1;
      return 1;
    end
    if (address[15:10] == ADDR_WINDOW[15:10]) begin
      writable = 1;
      return 1;
    end
    return 0;
  endfunction

endpackage
