package irb_bench_pkg;

  import irb_model_pkg::*;

  // xorshift64*, so that both simulators draw the same stimulus from one seed
  class bench_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ seed;
      if (state == 0) state = 1;
      void'(next64());
    endfunction

    function logic [63:0] next64();
      logic [63:0] x;
      x = state;
      x ^= x >> 12;
      x ^= x << 25;
      x ^= x >> 27;
      state = x;
      return x * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function logic [31:0] next32();
      logic [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next32() % 32'(limit));
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function logic [127:0] bits128();
      return {next64(), next64()};
    endfunction
  endclass

  // a destination as the bench installs and looks it up
  typedef struct {
    bit ipv6;
    logic [7:0] subnet;
    logic [127:0] dst;
    logic [47:0] mac;
    bit no_flood;
    bit installed;
    int slot;
    bit mac_entry;
    bit remote;
    logic [31:0] egress;
  } host_t;

  typedef struct {
    int way;
    logic [7:0] index;
    logic [127:0] word;
  } word_write_t;

  typedef word_write_t word_write_queue_t[$];

  // Software keeps this copy because the tables cannot be read back.
  class table_copy;
    logic [127:0] subnet_entry[256];
    bit subnet_written[256];
    logic [127:0] word[ADJ_WAYS][256];
    bit word_written[ADJ_WAYS][256];
    logic [255:0] bucket[BANKS][256];
    bit bucket_written[BANKS][256];

    function new();
      for (int i = 0; i < 256; i++) begin
        subnet_written[i] = 0;
        for (int way = 0; way < ADJ_WAYS; way++) word_written[way][i] = 0;
        for (int bank = 0; bank < BANKS; bank++) bucket_written[bank][i] = 0;
      end
    endfunction

    function bit word_free(int way, logic [7:0] index);
      return word_written[way][index] && !word[way][index][127];
    endfunction

    function logic [7:0] ipv4_index(logic [7:0] subnet, logic [31:0] address, int way);
      return adjacency_index(subnet, {96'b0, address}, 0, way);
    endfunction

    // Places an IPv4 word by the shortest chain of moves between candidate
    // ways. Returns the writes in the order they must be committed, each
    // entry copied to its new way before its old word is overwritten.
    function bit insert_ipv4(logic [127:0] new_word, int search_limit, output word_write_queue_t writes);
      int parent[int];
      int frontier[$];
      int start[ADJ_WAYS];
      logic [7:0] subnet;
      logic [31:0] address;
      writes.delete();
      subnet = new_word[124:117];
      address = new_word[31:0];
      for (int way = 0; way < ADJ_WAYS; way++) begin
        start[way] = 256 * way + int'(ipv4_index(subnet, address, way));
        if (word_free(way, start[way] % 256)) begin
          word_write_t write_item;
          write_item.way = way;
          write_item.index = 8'(start[way] % 256);
          write_item.word = new_word;
          writes.push_back(write_item);
          return 1;
        end
      end
      foreach (start[way]) begin
        parent[start[way]] = -1;
        frontier.push_back(start[way]);
      end
      while (frontier.size() > 0 && parent.num() < search_limit) begin
        int slot;
        logic [127:0] occupant;
        slot = frontier.pop_front();
        occupant = word[slot / 256][slot % 256];
        if (occupant[126]) continue;
        for (int way = 0; way < ADJ_WAYS; way++) begin
          int target;
          target = 256 * way + int'(ipv4_index(occupant[124:117], occupant[31:0], way));
          if (parent.exists(target)) continue;
          parent[target] = slot;
          if (word_free(way, target % 256)) begin
            while (parent[target] != -1) begin
              word_write_t write_item;
              int source;
              source = parent[target];
              write_item.way = target / 256;
              write_item.index = 8'(target % 256);
              write_item.word = word[source / 256][source % 256];
              writes.push_back(write_item);
              target = source;
            end
            begin
              word_write_t write_item;
              write_item.way = target / 256;
              write_item.index = 8'(target % 256);
              write_item.word = new_word;
              writes.push_back(write_item);
            end
            return 1;
          end
          frontier.push_back(target);
        end
      end
      return 0;
    endfunction
  endclass

  typedef struct {
    logic [1:0] resp;
    logic [31:0] data;
    longint accepted;
    longint answered;
    bit taken;
    bit dropped;
    int write_id;
  } axi_result_t;

  typedef struct {
    bit write;
    bit read;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int order;
    int gap;
    int response_delay;
  } axi_request_t;

  // What the switch software does: it keeps its own copy of the tables,
  // places hosts and posts register accesses, which the bench's AXI master
  // performs in order.
  class table_software;
    table_copy tables;
    bench_random rng;
    host_t hosts[$];
    logic [7:0] valid_subnets[$];
    logic [7:0] invalid_subnets[$];
    axi_request_t requests[$];
    axi_result_t write_results[int];
    axi_result_t read_results[int];
    int posted;
    int finished;
    logic [31:0] stage_cache[8];
    bit stage_cache_valid[8];

    function new(bench_random source);
      tables = new;
      rng = source;
      posted = 0;
      finished = 0;
      for (int i = 0; i < 8; i++) stage_cache_valid[i] = 0;
    endfunction

    function header_t header_for(host_t host, logic [7:0] ttl, logic [15:0] checksum, bench_random source);
      logic [127:0] dst;
      dst = host.dst;
      if (!host.ipv6) dst[127:32] = {source.next32(), source.next64()};
      return make_header(host.ipv6, host.subnet, dst, ttl, checksum, 39'(source.next64()));
    endfunction

    function int post(bit write, bit read, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                int order, int gap, int response_delay);
      axi_request_t request;
      request.write = write;
      request.read = read;
      request.address = address;
      request.data = data;
      request.strobe = strobe;
      request.order = order;
      request.gap = gap;
      request.response_delay = response_delay;
      requests.push_back(request);
      posted++;
      return posted - 1;
    endfunction

    function int post_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf,
                                      int order = 0, int gap = 0, int response_delay = 0);
      return post(1, 0, address, data, strobe, order, gap, response_delay);
    endfunction

    function int post_read(logic [11:0] address, int response_delay = 0);
      return post(0, 1, address, '0, '0, 0, 0, response_delay);
    endfunction

    function void forget_stage();
      for (int i = 0; i < 8; i++) stage_cache_valid[i] = 0;
    endfunction

    // skips the staging words that already hold their value
    function void stage(logic [255:0] buffer, int words);
      for (int i = 0; i < words; i++) begin
        if (!stage_cache_valid[i] || stage_cache[i] !== buffer[32 * i +: 32]) begin
          void'(post_write(REG_STAGE + 12'(4 * i), buffer[32 * i +: 32]));
          stage_cache[i] = buffer[32 * i +: 32];
          stage_cache_valid[i] = 1;
        end
      end
    endfunction

    function int commit(logic [1:0] table_code, int select, logic [7:0] index);
      return post_write(REG_COMMIT, make_commit(table_code, select, index));
    endfunction

    function int write_subnet(logic [7:0] index, logic [127:0] entry);
      stage({128'b0, entry}, 4);
      tables.subnet_entry[index] = entry;
      tables.subnet_written[index] = 1;
      return commit(2'd0, 0, index);
    endfunction

    function int write_word(int way, logic [7:0] index, logic [127:0] word);
      stage({128'b0, word}, 4);
      tables.word[way][index] = word;
      tables.word_written[way][index] = 1;
      return commit(2'd1, way, index);
    endfunction

    function int write_pair(int pair, logic [7:0] index, logic [127:0] even, logic [127:0] odd);
      stage({odd, even}, 8);
      tables.word[2 * pair][index] = even;
      tables.word[2 * pair + 1][index] = odd;
      tables.word_written[2 * pair][index] = 1;
      tables.word_written[2 * pair + 1][index] = 1;
      return commit(2'd2, pair, index);
    endfunction

    function int write_bucket(int bank, logic [7:0] index, logic [255:0] value);
      stage(value, 8);
      tables.bucket[bank][index] = value;
      tables.bucket_written[bank][index] = 1;
      return commit(2'd3, bank, index);
    endfunction

    // hosts
    function logic [23:0] subnet_l2vni(logic [7:0] subnet);
      return tables.subnet_entry[subnet][126:103];
    endfunction

    function logic [10:0] host_hash(host_t host);
      return mac_hash({subnet_l2vni(host.subnet), host.mac});
    endfunction

    // a host whose MAC-VRF key hashes to `target` (bank in bits 2:0), or
    // anywhere when target is negative
    function host_t random_host(bit ipv6, logic [7:0] subnet, int target);
      host_t host;
      host.ipv6 = ipv6;
      host.subnet = subnet;
      host.dst = ipv6 ? rng.bits128() : {96'b0, rng.next32()};
      host.mac = {8'h02, 40'(rng.next64())};
      host.no_flood = rng.percent(30);
      host.installed = 1;
      host.slot = -1;
      host.mac_entry = 1;
      host.remote = rng.percent(50);
      host.egress = rng.next32();
      if (target >= 0) host.mac[10:0] ^= host_hash(host) ^ 11'(target);
      return host;
    endfunction

    function host_t host_in_bank(bit ipv6, logic [7:0] subnet, int bank);
      host_t host;
      logic [10:0] hash;
      host = random_host(ipv6, subnet, -1);
      hash = host_hash(host);
      host.mac[2:0] ^= hash[2:0] ^ 3'(bank);
      return host;
    endfunction

    function int add_host(host_t host);
      hosts.push_back(host);
      return hosts.size() - 1;
    endfunction

    function logic [7:0] host_index(host_t host, int way);
      return adjacency_index(host.subnet, host.dst, host.ipv6, host.ipv6 ? way & ~1 : way);
    endfunction

    function logic [127:0] ipv4_word(host_t host);
      return make_adjacency_word(1, 0, host.no_flood, host.subnet, host.mac, 5'b0, {32'b0, host.dst[31:0]});
    endfunction

    function logic [127:0] even_word(host_t host);
      return make_adjacency_word(1, 1, host.no_flood, host.subnet, host.mac, 5'b0, host.dst[127:64]);
    endfunction

    // the odd word's MAC and no_flood bits are not read, so they carry other values
    function logic [127:0] odd_word(host_t host);
      return make_adjacency_word(1, 1, ~host.no_flood, host.subnet, ~host.mac, 5'b0, host.dst[63:0]);
    endfunction

    // clears every adjacency word that a lookup of these hosts reads and that
    // was never written, so that no lookup depends on SRAM contents at power-up
    function void clear_words(int first, int last);
      bit staged;
      staged = 0;
      for (int h = first; h <= last; h++) begin
        for (int way = 0; way < ADJ_WAYS; way++) begin
          logic [7:0] index;
          index = host_index(hosts[h], way);
          if (!tables.word_written[way][index]) begin
            if (!staged) begin
              stage('0, 8);
              staged = 1;
            end
            if (way % 2 == 0 && way + 1 < ADJ_WAYS && !tables.word_written[way + 1][index]) begin
              void'(write_pair(way / 2, index, '0, '0));
            end else begin
              void'(write_word(way, index, '0));
            end
          end
        end
      end
    endfunction

    function void install_adjacency(int h);
      host_t host;
      host = hosts[h];
      if (!host.ipv6) begin
        word_write_queue_t writes;
        if (!tables.insert_ipv4(ipv4_word(host), 4000, writes)) begin
          hosts[h].installed = 0;
          return;
        end
        foreach (writes[i]) void'(write_word(writes[i].way, writes[i].index, writes[i].word));
        hosts[h].slot = writes[writes.size() - 1].way;
      end else begin
        for (int pair = 0; pair < ADJ_WAYS / 2; pair++) begin
          logic [7:0] index;
          index = host_index(host, 2 * pair);
          if (tables.word_free(2 * pair, index) && tables.word_free(2 * pair + 1, index)) begin
            void'(write_pair(pair, index, even_word(host), odd_word(host)));
            hosts[h].slot = pair;
            return;
          end
        end
        hosts[h].installed = 0;
      end
    endfunction

    // the host's bucket, with its entry when it has one
    function void install_bucket(int h);
      host_t host;
      logic [10:0] hash;
      logic [255:0] value;
      logic [127:0] entry;
      host = hosts[h];
      hash = host_hash(host);
      value = tables.bucket_written[hash[2:0]][hash[10:3]] ? tables.bucket[hash[2:0]][hash[10:3]] : '0;
      if (host.mac_entry) begin
        entry = make_mac_entry(1, host.remote, subnet_l2vni(host.subnet), host.mac, host.egress, 22'b0);
        if (!value[127]) value[127:0] = entry;
        else if (!value[255]) value[255:128] = entry;
        else hosts[h].mac_entry = 0;
      end
      if (!tables.bucket_written[hash[2:0]][hash[10:3]] || value !== tables.bucket[hash[2:0]][hash[10:3]]) begin
        void'(write_bucket(hash[2:0], hash[10:3], value));
      end
    endfunction

    function void prepare_hosts(int first, int last);
      clear_words(first, last);
      for (int h = first; h <= last; h++) if (hosts[h].installed) install_adjacency(h);
      for (int h = first; h <= last; h++) if (hosts[h].installed) install_bucket(h);
    endfunction

    function void setup_subnet(logic [7:0] index, bit valid);
      if (valid) begin
        valid_subnets.push_back(index);
        void'(write_subnet(index, make_subnet_entry(1, 24'(rng.next32()), 12'(rng.next32()), 48'(rng.next64()), 43'b0)));
      end else begin
        invalid_subnets.push_back(index);
        void'(write_subnet(index, make_subnet_entry(0, 24'(rng.next32()), 12'(rng.next32()), 48'(rng.next64()),
                                                    43'(rng.next64()))));
      end
    endfunction

    function void setup_subnets(int valid_count, int invalid_count);
      bit used[256];
      for (int i = 0; i < 256; i++) used[i] = 0;
      for (int i = 0; i < valid_count + invalid_count; i++) begin
        int index;
        do index = rng.below(256); while (used[index]);
        used[index] = 1;
        setup_subnet(8'(index), i < valid_count);
      end
    endfunction

    function logic [7:0] any_valid_subnet();
      return valid_subnets[rng.below(valid_subnets.size())];
    endfunction

    function void status_read_all();
      for (int lane = 0; lane < LANES; lane++) void'(post_read(REG_STATUS + 12'(4 * lane)));
    endfunction
  endclass

  // a header waiting for its descriptor
  typedef struct {
    header_t header;
    longint accepted;
  } pending_t;

  function automatic string describe(descriptor_t descriptor);
    return $sformatf("%s ipv6=%0d dmac=%h smac=%h ttl=%0d csum=%h l2vni=%h egress=%h",
                     action_name(descriptor[179:177]), descriptor[176], descriptor[175:128], descriptor[127:80],
                     descriptor[79:72], descriptor[71:56], descriptor[55:32], descriptor[31:0]);
  endfunction

  function automatic string describe_header(header_t header);
    return $sformatf("ipv6=%0d subnet=%h dst=%h ttl=%0d csum=%h", header[199], header[198:191],
                     header[199] ? header[190:63] : {96'b0, header[94:63]}, header[62:55], header[54:39]);
  endfunction

endpackage
