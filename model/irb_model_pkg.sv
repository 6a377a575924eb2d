package irb_model_pkg;

  localparam int ADJ_WAYS = irb_pkg::ADJ_WAYS;
  localparam int LANES = 4;
  localparam int BANKS = 8;

  // a time that no handshake reaches, for a write that has no response yet
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  typedef logic [199:0] header_t;
  typedef logic [179:0] descriptor_t;

  // actions
  localparam logic [2:0] FORWARD_LOCAL = 3'd0;
  localparam logic [2:0] FORWARD_REMOTE = 3'd1;
  localparam logic [2:0] FLOOD = 3'd2;
  localparam logic [2:0] TRAP_MISS = 3'd3;
  localparam logic [2:0] TRAP_GLEAN = 3'd4;
  localparam logic [2:0] TRAP_TTL = 3'd5;
  localparam logic [2:0] DROP = 3'd6;

  // status bits
  localparam int TTL_SEEN = 0;
  localparam int GLEAN_SEEN = 1;
  localparam int SUBNET_SEEN = 2;
  localparam int MULTI_HIT = 3;

  // register addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_COMMIT = 12'h008;
  localparam logic [11:0] REG_STAGE = 12'h020;
  localparam logic [11:0] REG_STATUS = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h4952_4248;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // entry numbering across the tables
  localparam int SUBNET_BASE = 0;
  localparam int ADJACENCY_BASE = 256;
  localparam int BUCKET_BASE = ADJACENCY_BASE + 256 * ADJ_WAYS;
  localparam int CONFIG_ENTRY = BUCKET_BASE + 256 * BANKS;

  function automatic int subnet_entry_id(logic [7:0] index);
    return SUBNET_BASE + int'(index);
  endfunction

  function automatic int adjacency_entry_id(int way, logic [7:0] index);
    return ADJACENCY_BASE + 256 * way + int'(index);
  endfunction

  function automatic int bucket_entry_id(int bank, logic [7:0] index);
    return BUCKET_BASE + 256 * bank + int'(index);
  endfunction

  // hashes
  function automatic logic [7:0] rotate_left(logic [7:0] value, int places);
    logic [7:0] result;
    result = value;
    for (int step = 0; step < places % 8; step++) begin
      result = {result[6:0], result[7]};
    end
    return result;
  endfunction

  function automatic logic [7:0] adjacency_index(logic [7:0] subnet, logic [127:0] dst, bit ipv6, int way);
    logic [7:0] index;
    int bytes;
    bytes = ipv6 ? 16 : 4;
    index = subnet;
    for (int i = 0; i < bytes; i++) begin
      index ^= rotate_left(dst[8 * i +: 8], (way * (i + 1)) % 8);
    end
    return index;
  endfunction

  function automatic logic [10:0] mac_hash(logic [71:0] key);
    logic [10:0] hash;
    hash = {5'b0, key[71:66]};
    hash ^= key[10:0];
    hash ^= key[21:11];
    hash ^= key[32:22];
    hash ^= key[43:33];
    hash ^= key[54:44];
    hash ^= key[65:55];
    return hash;
  endfunction

  function automatic logic [15:0] checksum_after_decrement(logic [15:0] checksum);
    logic [16:0] sum;
    sum = {1'b0, ~checksum} + 17'h0feff;
    sum = {1'b0, sum[15:0]} + 17'(sum[16]);
    return ~sum[15:0];
  endfunction

  // field packing
  function automatic header_t make_header(bit ipv6, logic [7:0] subnet, logic [127:0] dst,
                                          logic [7:0] ttl, logic [15:0] checksum, logic [38:0] other);
    header_t header;
    header = '0;
    header[199] = ipv6;
    header[198:191] = subnet;
    header[190:63] = dst;
    header[62:55] = ttl;
    header[54:39] = checksum;
    header[38:0] = other;
    return header;
  endfunction

  function automatic logic [127:0] make_subnet_entry(bit valid, logic [23:0] l2vni, logic [11:0] bd,
                                                     logic [47:0] gw_mac, logic [42:0] other);
    return {valid, l2vni, bd, gw_mac, other};
  endfunction

  function automatic logic [127:0] make_adjacency_word(bit valid, bit ipv6, bit no_flood, logic [7:0] subnet,
                                                       logic [47:0] mac, logic [4:0] other, logic [63:0] addr);
    return {valid, ipv6, no_flood, subnet, mac, other, addr};
  endfunction

  function automatic logic [127:0] make_mac_entry(bit valid, bit remote, logic [23:0] l2vni, logic [47:0] mac,
                                                  logic [31:0] egress, logic [21:0] other);
    return {valid, remote, l2vni, mac, egress, other};
  endfunction

  function automatic logic [31:0] make_commit(logic [1:0] table_code, int select, logic [7:0] index);
    logic [31:0] value;
    value = '0;
    value[1:0] = table_code;
    value[6:4] = 3'(select);
    value[15:8] = index;
    return value;
  endfunction

  function automatic string action_name(logic [2:0] action);
    case (action)
      FORWARD_LOCAL: return "FORWARD_LOCAL";
      FORWARD_REMOTE: return "FORWARD_REMOTE";
      FLOOD: return "FLOOD";
      TRAP_MISS: return "TRAP_MISS";
      TRAP_GLEAN: return "TRAP_GLEAN";
      TRAP_TTL: return "TRAP_TTL";
      DROP: return "DROP";
      default: return "INVALID";
    endcase
  endfunction

  // one write of an entry, tagged with the register write that made it
  typedef struct {
    int effect;
    logic [255:0] value;
  } change_t;

  class entry_history;
    change_t changes[$];
  endclass

  // values of the entries of one unit, as a lookup may see them together
  typedef struct {
    logic [255:0] value[2];
    bit known[2];
  } unit_state_t;

  typedef unit_state_t unit_state_queue_t[$];

  // request tells whether the lane sends a MAC-VRF request, and no_flood is its flag
  typedef struct {
    descriptor_t descriptor;
    logic [3:0] events;
    bit request;
    bit no_flood;
  } outcome_t;

  typedef outcome_t outcome_queue_t[$];

  typedef struct {
    logic [1:0] resp;
    logic [31:0] value;
    logic [31:0] care;
    bit has_alternative;
    logic [31:0] alternative;
  } read_expect_t;

  typedef struct {
    longint accepted;
    longint sent;
  } status_event_t;

  typedef struct {
    int lane;
    logic [3:0] mask;
    longint accepted;
    longint answered;
  } status_clear_t;

  class status_events;
    status_event_t events[$];
  endclass

  // a register write as the slave takes it
  typedef struct {
    int effect;
    int clear;
    int stage_word;
  } write_record_t;

  class irb_model;

    bit revision_a1;
    int unknown_reads;

    // effects are the writes that change what a lookup sees, in the slave's order
    longint effect_accepted[$];
    longint effect_answered[$];
    bit effect_cancelled[$];

    entry_history histories[int];

    logic [31:0] stage[8];
    bit stage_written[8];
    bit stage_uncertain[8];
    logic [31:0] stage_alternative[8];
    write_record_t writes[$];

    status_events events[LANES][4];
    status_clear_t clears[$];

    function new(bit a1 = 0);
      revision_a1 = a1;
      unknown_reads = 0;
      for (int i = 0; i < 8; i++) begin
        stage[i] = 'x;
        stage_written[i] = 0;
        stage_uncertain[i] = 0;
        stage_alternative[i] = 'x;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
          events[lane][bit_index] = new;
        end
      end
    endfunction

    // history bookkeeping
    function int new_effect(longint accepted);
      effect_accepted.push_back(accepted);
      effect_answered.push_back(NEVER);
      effect_cancelled.push_back(0);
      return effect_accepted.size() - 1;
    endfunction

    function void record_change(int entry, int effect, logic [255:0] value);
      change_t change;
      if (!histories.exists(entry)) histories[entry] = new;
      change.effect = effect;
      change.value = value;
      histories[entry].changes.push_back(change);
    endfunction

    function bit latest_known(int entry, output logic [255:0] value);
      value = 'x;
      if (!histories.exists(entry)) return 0;
      for (int i = histories[entry].changes.size() - 1; i >= 0; i--) begin
        if (!effect_cancelled[histories[entry].changes[i].effect]) begin
          value = histories[entry].changes[i].value;
          return 1;
        end
      end
      return 0;
    endfunction

    // Every state of the unit that a header accepted at `accepted` and sent at
    // `sent` may see. An effect answered before acceptance must be seen, and
    // one taken after the descriptor left cannot be.
    function unit_state_queue_t unit_states(int entries[], longint accepted, longint sent);
      unit_state_queue_t states;
      unit_state_t state;
      int effects[$];
      int first;
      int last;
      for (int slot = 0; slot < 2; slot++) begin
        state.value[slot] = 'x;
        state.known[slot] = 0;
      end
      foreach (entries[slot]) begin
        if (histories.exists(entries[slot])) begin
          for (int i = 0; i < histories[entries[slot]].changes.size(); i++) begin
            int effect;
            bit seen;
            effect = histories[entries[slot]].changes[i].effect;
            seen = 0;
            foreach (effects[j]) if (effects[j] == effect) seen = 1;
            if (!seen && !effect_cancelled[effect]) effects.push_back(effect);
          end
        end
      end
      effects.sort();

      first = -1;
      last = -1;
      foreach (effects[j]) begin
        if (effect_answered[effects[j]] < accepted) first = j;
        if (effect_accepted[effects[j]] <= sent) last = j;
      end
      if (last < first) last = first;

      for (int j = -1; j <= last; j++) begin
        if (j >= 0) begin
          foreach (entries[slot]) begin
            for (int i = 0; i < histories[entries[slot]].changes.size(); i++) begin
              if (histories[entries[slot]].changes[i].effect == effects[j]) begin
                state.value[slot] = histories[entries[slot]].changes[i].value;
                state.known[slot] = 1;
              end
            end
          end
        end
        if (j >= first) states.push_back(state);
      end
      return states;
    endfunction

    // lookup
    function automatic outcome_queue_t lookup(header_t header, longint accepted, longint sent, output bit unknown);
      outcome_queue_t outcomes;
      unit_state_queue_t subnet_states;
      unit_state_queue_t config_states;
      unit_state_queue_t adjacency_states[ADJ_WAYS];
      int unit_ways[ADJ_WAYS][2];
      int unit_sizes[ADJ_WAYS];
      int units;
      int choice[ADJ_WAYS];
      bit ipv6;
      logic [7:0] subnet;
      logic [127:0] dst;
      logic [7:0] ttl;
      logic [15:0] checksum;
      logic [7:0] way_index[ADJ_WAYS];
      int combinations;

      unknown = 0;
      ipv6 = header[199];
      subnet = header[198:191];
      dst = ipv6 ? header[190:63] : {96'b0, header[94:63]};
      ttl = header[62:55];
      checksum = header[54:39];

      subnet_states = unit_states('{subnet_entry_id(subnet)}, accepted, sent);
      config_states = unit_states('{CONFIG_ENTRY}, accepted, sent);

      // the two ways of a pair read at one index form one unit
      for (int way = 0; way < ADJ_WAYS; way++) begin
        way_index[way] = adjacency_index(subnet, dst, ipv6, ipv6 ? way & ~1 : way);
      end
      units = 0;
      for (int way = 0; way < ADJ_WAYS; way += 2) begin
        if (way + 1 < ADJ_WAYS && way_index[way] == way_index[way + 1]) begin
          unit_ways[units][0] = way;
          unit_ways[units][1] = way + 1;
          unit_sizes[units] = 2;
          adjacency_states[units] = unit_states('{adjacency_entry_id(way, way_index[way]),
                                                  adjacency_entry_id(way + 1, way_index[way])}, accepted, sent);
          units++;
        end else begin
          for (int member = way; member < way + 2 && member < ADJ_WAYS; member++) begin
            unit_ways[units][0] = member;
            unit_sizes[units] = 1;
            adjacency_states[units] = unit_states('{adjacency_entry_id(member, way_index[member])}, accepted, sent);
            units++;
          end
        end
      end

      combinations = 1;
      for (int unit = 0; unit < units; unit++) begin
        combinations *= adjacency_states[unit].size();
        choice[unit] = 0;
      end

      for (int combination = 0; combination < combinations; combination++) begin
        logic [127:0] word[ADJ_WAYS];
        bit word_known[ADJ_WAYS];
        int hits;
        bit hit;
        logic [47:0] host_mac;
        bit no_flood;
        int rest;

        rest = combination;
        for (int unit = 0; unit < units; unit++) begin
          choice[unit] = rest % adjacency_states[unit].size();
          rest = rest / adjacency_states[unit].size();
          for (int member = 0; member < unit_sizes[unit]; member++) begin
            word[unit_ways[unit][member]] = adjacency_states[unit][choice[unit]].value[member][127:0];
            word_known[unit_ways[unit][member]] = adjacency_states[unit][choice[unit]].known[member];
          end
        end

        hits = 0;
        hit = 0;
        host_mac = '0;
        no_flood = 0;
        for (int way = 0; way < ADJ_WAYS; way++) begin
          if (!word_known[way]) unknown = 1;
        end
        if (!ipv6) begin
          for (int way = 0; way < ADJ_WAYS; way++) begin
            if (word[way][127] && !word[way][126] && word[way][124:117] == subnet && word[way][63:0] == {32'b0, dst[31:0]}) begin
              hits++;
              if (!hit) begin
                hit = 1;
                host_mac = word[way][116:69];
                no_flood = word[way][125];
              end
            end
          end
        end else begin
          for (int way = 0; way + 1 < ADJ_WAYS; way += 2) begin
            if (word[way][127] && word[way][126] && word[way][124:117] == subnet &&
                word[way + 1][127] && word[way + 1][126] && word[way + 1][124:117] == subnet &&
                word[way][63:0] == dst[127:64] && word[way + 1][63:0] == dst[63:0]) begin
              hits++;
              if (!hit) begin
                hit = 1;
                host_mac = word[way][116:69];
                no_flood = word[way][125];
              end
            end
          end
        end

        foreach (subnet_states[s]) begin
          foreach (config_states[c]) begin
            logic [127:0] subnet_word;
            bit subnet_valid;
            bit glean_trap;
            descriptor_t descriptor;
            logic [3:0] events;
            logic [2:0] action;
            logic [31:0] egress;
            logic [23:0] l2vni;
            logic [11:0] bd;

            if (!subnet_states[s].known[0] || !config_states[c].known[0]) unknown = 1;
            subnet_word = subnet_states[s].value[0][127:0];
            subnet_valid = subnet_word[127];
            l2vni = subnet_word[126:103];
            bd = subnet_word[102:91];
            glean_trap = config_states[c].value[0][0];

            descriptor = '0;
            descriptor[176] = ipv6;
            descriptor[175:128] = hit ? host_mac : 48'b0;
            descriptor[127:80] = subnet_valid ? subnet_word[90:43] : 48'b0;
            descriptor[55:32] = subnet_valid ? l2vni : 24'b0;
            descriptor[79:72] = ttl;
            descriptor[71:56] = checksum;

            events = '0;
            if (subnet_valid && ttl >= 2 && !hit) events[GLEAN_SEEN] = 1;
            if (revision_a1 && hits >= 2) events[MULTI_HIT] = 1;

            if (!subnet_valid) begin
              action = DROP;
              egress = '0;
              events[SUBNET_SEEN] = 1;
            end else if (ttl <= 1) begin
              action = TRAP_TTL;
              egress = '0;
              events[TTL_SEEN] = 1;
            end else if (!hit) begin
              action = glean_trap ? TRAP_GLEAN : DROP;
              egress = '0;
            end else begin
              // the MAC-VRF bucket is read only here
              logic [71:0] key;
              logic [10:0] hash;
              unit_state_queue_t bucket_states;
              key = {l2vni, host_mac};
              hash = mac_hash(key);
              bucket_states = unit_states('{bucket_entry_id(int'(hash[2:0]), hash[10:3])}, accepted, sent);
              foreach (bucket_states[b]) begin
                logic [127:0] entry[2];
                int found;
                if (!bucket_states[b].known[0]) unknown = 1;
                entry[0] = bucket_states[b].value[0][127:0];
                entry[1] = bucket_states[b].value[0][255:128];
                found = -1;
                for (int e = 1; e >= 0; e--) begin
                  if (entry[e][127] && entry[e][125:102] == l2vni && entry[e][101:54] == host_mac) found = e;
                end
                if (found >= 0 && !entry[found][126]) begin
                  action = FORWARD_LOCAL;
                  egress = {4'b0, bd, 8'b0, entry[found][29:22]};
                end else if (found >= 0) begin
                  action = FORWARD_REMOTE;
                  egress = entry[found][53:22];
                end else if (revision_a1 && no_flood) begin
                  action = TRAP_MISS;
                  egress = '0;
                end else begin
                  action = FLOOD;
                  egress = {4'b0, bd, 16'b0};
                end
                add_outcome(outcomes, finish(descriptor, action, egress, ipv6, ttl, checksum), events, 1, no_flood);
              end
              continue;
            end
            add_outcome(outcomes, finish(descriptor, action, egress, ipv6, ttl, checksum), events, 0, 0);
          end
        end
      end
      if (unknown) unknown_reads++;
      return outcomes;
    endfunction

    function automatic descriptor_t finish(descriptor_t partial, logic [2:0] action, logic [31:0] egress,
                                           bit ipv6, logic [7:0] ttl, logic [15:0] checksum);
      descriptor_t descriptor;
      descriptor = partial;
      descriptor[179:177] = action;
      descriptor[31:0] = egress;
      if (action == FORWARD_LOCAL || action == FORWARD_REMOTE || action == FLOOD) begin
        descriptor[79:72] = ttl - 8'd1;
        descriptor[71:56] = ipv6 ? checksum : checksum_after_decrement(checksum);
      end
      return descriptor;
    endfunction

    function void add_outcome(ref outcome_queue_t outcomes, input descriptor_t descriptor, input logic [3:0] events,
                              input bit request, input bit no_flood);
      outcome_t outcome;
      foreach (outcomes[i]) begin
        if (outcomes[i].descriptor === descriptor && outcomes[i].events === events && outcomes[i].request == request &&
            outcomes[i].no_flood == no_flood) return;
      end
      outcome.descriptor = descriptor;
      outcome.events = events;
      outcome.request = request;
      outcome.no_flood = no_flood;
      outcomes.push_back(outcome);
    endfunction

    // register writes, in the order the slave takes them
    function int write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, longint accepted,
                       output logic [1:0] resp);
      write_record_t record;
      record.effect = -1;
      record.clear = -1;
      record.stage_word = -1;
      resp = RESP_OKAY;

      if (strobe != 4'hf) begin
        resp = RESP_SLVERR;
      end else if (address == REG_CONFIG) begin
        record.effect = new_effect(accepted);
        record_change(CONFIG_ENTRY, record.effect, 256'(data[0]));
      end else if (address == REG_COMMIT) begin
        resp = commit(data, accepted, record.effect);
      end else if (address >= REG_STAGE && address < REG_STAGE + 12'h20 && address[1:0] == 2'b00) begin
        record.stage_word = int'((address - REG_STAGE) >> 2);
        stage_alternative[record.stage_word] = stage[record.stage_word];
        stage[record.stage_word] = data;
        stage_written[record.stage_word] = 1;
        stage_uncertain[record.stage_word] = 0;
      end else if (address >= REG_STATUS && address < REG_STATUS + 12'h10 && address[1:0] == 2'b00) begin
        status_clear_t clear;
        clear.lane = int'((address - REG_STATUS) >> 2);
        clear.mask = revision_a1 ? data[3:0] : {1'b0, data[2:0]};
        clear.accepted = accepted;
        clear.answered = NEVER;
        clears.push_back(clear);
        record.clear = clears.size() - 1;
      end else begin
        resp = RESP_SLVERR;
      end
      writes.push_back(record);
      return writes.size() - 1;
    endfunction

    function logic [1:0] commit(logic [31:0] data, longint accepted, output int effect);
      logic [1:0] table_code;
      int select;
      logic [7:0] index;
      logic [255:0] buffer;
      effect = -1;
      table_code = data[1:0];
      select = int'(data[6:4]);
      index = data[15:8];
      if ((table_code == 2'd1 && select >= ADJ_WAYS) || (table_code == 2'd2 && select >= ADJ_WAYS / 2)) begin
        return RESP_SLVERR;
      end
      for (int i = 0; i < 8; i++) begin
        buffer[32 * i +: 32] = stage[i];
        if ((stage_uncertain[i] || !stage_written[i]) && (table_code == 2'd2 || table_code == 2'd3 || i < 4)) begin
          unknown_reads++;
        end
      end
      effect = new_effect(accepted);
      case (table_code)
        2'd0: record_change(subnet_entry_id(index), effect, {128'b0, buffer[127:0]});
        2'd1: record_change(adjacency_entry_id(select, index), effect, {128'b0, buffer[127:0]});
        2'd2: begin
          record_change(adjacency_entry_id(2 * select, index), effect, {128'b0, buffer[127:0]});
          record_change(adjacency_entry_id(2 * select + 1, index), effect, {128'b0, buffer[255:128]});
        end
        default: record_change(bucket_entry_id(select, index), effect, buffer);
      endcase
      return RESP_OKAY;
    endfunction

    function void write_answered(int write_id, longint answered);
      if (writes[write_id].effect >= 0) effect_answered[writes[write_id].effect] = answered;
      if (writes[write_id].clear >= 0) clears[writes[write_id].clear].answered = answered;
    endfunction

    // A write taken but not answered when the AXI reset came may or may not
    // have reached the core domain. Its effect stays unanswered until a
    // lookup shows which.
    function void write_dropped(int write_id, longint reset_edge);
      if (writes[write_id].stage_word >= 0) begin
        stage_uncertain[writes[write_id].stage_word] = 1;
      end
      if (writes[write_id].clear >= 0) clears[writes[write_id].clear].answered = reset_edge;
    endfunction

    function void resolve_effect(int write_id, bit applied, longint seen);
      int effect;
      effect = writes[write_id].effect;
      if (effect < 0) return;
      if (applied) effect_answered[effect] = seen;
      else effect_cancelled[effect] = 1;
    endfunction

    function read_expect_t read(logic [11:0] address, longint accepted, longint answered);
      read_expect_t expect_value;
      expect_value.resp = RESP_OKAY;
      expect_value.value = '0;
      expect_value.care = '1;
      expect_value.has_alternative = 0;
      expect_value.alternative = '0;
      if (address == REG_ID) begin
        expect_value.value = ID_VALUE;
      end else if (address == REG_CONFIG) begin
        logic [255:0] value;
        if (!latest_known(CONFIG_ENTRY, value)) unknown_reads++;
        expect_value.value = {31'b0, value[0]};
      end else if (address == REG_COMMIT) begin
        expect_value.value = '0;
      end else if (address >= REG_STAGE && address < REG_STAGE + 12'h20 && address[1:0] == 2'b00) begin
        int word;
        word = int'((address - REG_STAGE) >> 2);
        expect_value.value = stage[word];
        if (!stage_written[word]) unknown_reads++;
        if (stage_uncertain[word]) begin
          expect_value.has_alternative = 1;
          expect_value.alternative = stage_alternative[word];
        end
      end else if (address >= REG_STATUS && address < REG_STATUS + 12'h10 && address[1:0] == 2'b00) begin
        logic [3:0] must;
        logic [3:0] may;
        status_bounds(int'((address - REG_STATUS) >> 2), accepted, answered, must, may);
        expect_value.value = {28'b0, must};
        expect_value.care = {28'hfffffff, must | ~may};
      end else begin
        expect_value.resp = RESP_SLVERR;
      end
      return expect_value;
    endfunction

    // status
    function void record_events(int lane, logic [3:0] bits, longint accepted, longint sent);
      status_event_t event_times;
      event_times.accepted = accepted;
      event_times.sent = sent;
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (bits[bit_index]) begin
          events[lane][bit_index].events.push_back(event_times);
          // the oldest event and the latest ones decide every read
          if (events[lane][bit_index].events.size() > 48) events[lane][bit_index].events.delete(1);
        end
      end
    endfunction

    // A bit must read 1 when an event set it at least 10 cycles after its
    // descriptor and before the read, with no clear that can follow it. It
    // may read 1 unless every event is followed for certain by a clear.
    function void status_bounds(int lane, longint accepted, longint answered, output logic [3:0] must, output logic [3:0] may);
      must = '0;
      may = '0;
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        for (int e = 0; e < events[lane][bit_index].events.size(); e++) begin
          status_event_t event_times;
          bit cleared_for_sure;
          bit may_be_cleared;
          event_times = events[lane][bit_index].events[e];
          cleared_for_sure = 0;
          may_be_cleared = 0;
          foreach (clears[c]) begin
            if (clears[c].lane == lane && clears[c].mask[bit_index] && clears[c].accepted <= answered) begin
              if (clears[c].answered > event_times.accepted) may_be_cleared = 1;
              if (clears[c].accepted > event_times.sent + 10 && clears[c].answered < accepted) cleared_for_sure = 1;
            end
          end
          if (event_times.sent + 10 < accepted && !may_be_cleared) must[bit_index] = 1;
          if (event_times.accepted <= answered && !cleared_for_sure) may[bit_index] = 1;
        end
      end
    endfunction

    // Core reset at edge `edge_index`: CONFIG and every status bit return to
    // their reset values. Tables and the staging buffer keep theirs.
    function void core_reset(longint edge_index);
      int effect;
      effect = new_effect(edge_index);
      effect_answered[effect] = edge_index;
      record_change(CONFIG_ENTRY, effect, 256'd1);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
          events[lane][bit_index].events.delete();
        end
      end
    endfunction

  endclass

endpackage
