package irb_pkg;

  // sizing
  localparam int ADJ_WAYS = 4;
  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int CREDITS = 6;
  localparam int PENDING_ENTRIES = 12;

  // port widths
  localparam int HDR_BITS = 200;
  localparam int DESC_BITS = 180;
  localparam int KEY_BITS = 72;
  localparam int EGRESS_BITS = 32;
  localparam int TABLE_BITS = 256;

  // header fields
  localparam int HDR_IPV6 = 199;
  localparam int HDR_SUBNET_LSB = 191;
  localparam int HDR_DST_LSB = 63;
  localparam int HDR_TTL_LSB = 55;
  localparam int HDR_CSUM_LSB = 39;

  // descriptor fields
  localparam int DESC_ACTION_LSB = 177;
  localparam int DESC_IPV6 = 176;
  localparam int DESC_DMAC_LSB = 128;
  localparam int DESC_SMAC_LSB = 80;
  localparam int DESC_TTL_LSB = 72;
  localparam int DESC_CSUM_LSB = 56;
  localparam int DESC_L2VNI_LSB = 32;
  localparam int DESC_EGRESS_LSB = 0;

  // actions
  localparam logic [2:0] ACTION_FORWARD_LOCAL = 3'd0;
  localparam logic [2:0] ACTION_FORWARD_REMOTE = 3'd1;
  localparam logic [2:0] ACTION_FLOOD = 3'd2;
  localparam logic [2:0] ACTION_TRAP_MISS = 3'd3;
  localparam logic [2:0] ACTION_TRAP_GLEAN = 3'd4;
  localparam logic [2:0] ACTION_TRAP_TTL = 3'd5;
  localparam logic [2:0] ACTION_DROP = 3'd6;

  // mac-vrf response actions
  localparam logic [1:0] RSP_LOCAL = 2'd0;
  localparam logic [1:0] RSP_REMOTE = 2'd1;
  localparam logic [1:0] RSP_FLOOD = 2'd2;
  localparam logic [1:0] RSP_TRAP = 2'd3;

  // subnet entry
  localparam int SUBNET_VALID = 127;
  localparam int SUBNET_L2VNI_LSB = 103;
  localparam int SUBNET_BD_LSB = 91;
  localparam int SUBNET_GW_MAC_LSB = 43;

  // adjacency word
  localparam int ADJ_VALID = 127;
  localparam int ADJ_IPV6 = 126;
  localparam int ADJ_NO_FLOOD = 125;
  localparam int ADJ_SUBNET_LSB = 117;
  localparam int ADJ_MAC_LSB = 69;
  localparam int ADJ_ADDR_LSB = 0;

  // mac-vrf entry
  localparam int MAC_VALID = 127;
  localparam int MAC_REMOTE = 126;
  localparam int MAC_L2VNI_LSB = 102;
  localparam int MAC_MAC_LSB = 54;
  localparam int MAC_EGRESS_LSB = 22;

  // table codes on cfg_wr_table and COMMIT.TABLE
  localparam logic [1:0] TABLE_SUBNET = 2'd0;
  localparam logic [1:0] TABLE_ADJ_WORD = 2'd1;
  localparam logic [1:0] TABLE_ADJ_PAIR = 2'd2;
  localparam logic [1:0] TABLE_MAC_VRF = 2'd3;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_STAGE = 12'h020;
  localparam logic [11:0] ADDR_STATUS = 12'h040;
  localparam logic [31:0] BLOCK_ID = 32'h4952_4248;

  function automatic logic [7:0] rotl8(input logic [7:0] value, input int places);
    logic [15:0] doubled;
    doubled = {value, value} << (places % 8);
    return doubled[15:8];
  endfunction

  // adjacency index of one way; key bytes are the subnet, then the address from its low byte
  function automatic logic [7:0] adj_hash(input logic [7:0] subnet, input logic [127:0] dst,
                                          input logic ipv6, input int way);
    logic [7:0] index;
    index = subnet;
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      if (ipv6 || byte_index < 4) begin
        index = index ^ rotl8(dst[8*byte_index +: 8], (way * (byte_index + 1)) % 8);
      end
    end
    return index;
  endfunction

  function automatic logic [10:0] mac_hash(input logic [71:0] key);
    logic [10:0] folded;
    folded = {5'b0, key[71:66]};
    for (int chunk = 0; chunk < 6; chunk++) begin
      folded = folded ^ key[11*chunk +: 11];
    end
    return folded;
  endfunction

  // ones' complement update of the ipv4 checksum for a ttl decrement
  function automatic logic [15:0] csum_ttl_decrement(input logic [15:0] csum);
    logic [16:0] sum;
    sum = {1'b0, ~csum} + 17'h0FEFF;
    sum = {1'b0, sum[15:0]} + {16'b0, sum[16]};
    return ~sum[15:0];
  endfunction

endpackage
