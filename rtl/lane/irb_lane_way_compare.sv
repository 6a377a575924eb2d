module irb_lane_way_compare
  import irb_pkg::*;
#(
  parameter int WAYS = ADJ_WAYS
) (
  input  logic                   ipv6,
  input  logic [7:0]             subnet,
  input  logic [63:0]            even_target,
  input  logic [63:0]            odd_target,
  input  logic [WAYS-1:0][127:0] words,

  output logic [WAYS-1:0]        hit,
  output logic [47:0]            mac,
  output logic                   no_flood
);

  logic [WAYS-1:0] word_match;
  logic [WAYS-1:0] first_hit;

  // word match on valid, address family, subnet and address half
  for (genvar way = 0; way < WAYS; way++) begin : g_match
    logic [63:0] target;

    assign target = (way % 2 == 1) ? odd_target : even_target;
    assign word_match[way] = words[way][ADJ_VALID]
                           & (words[way][ADJ_IPV6] == ipv6)
                           & (words[way][ADJ_SUBNET_LSB +: 8] == subnet)
                           & (words[way][ADJ_ADDR_LSB +: 64] == target);
  end

  // An ipv6 pair hit is recorded on its even way only, so that two set bits
  // always mean two hits.
  for (genvar way = 0; way < WAYS; way++) begin : g_hit
    if (way % 2 == 1) begin : g_odd
      assign hit[way] = !ipv6 & word_match[way];
    end else if (way + 1 < WAYS) begin : g_pair
      assign hit[way] = ipv6 ? (word_match[way] & word_match[way + 1]) : word_match[way];
    end else begin : g_single
      assign hit[way] = !ipv6 & word_match[way];
    end
  end

  // lowest numbered hit wins
  assign first_hit = hit & ~(hit - 1'b1);

  always_comb begin
    mac = '0;
    no_flood = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      mac = mac | ({48{first_hit[way]}} & words[way][ADJ_MAC_LSB +: 48]);
      no_flood = no_flood | (first_hit[way] & words[way][ADJ_NO_FLOOD]);
    end
  end

endmodule
