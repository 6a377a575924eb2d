module irb_mac_bank
  import irb_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic [LANES-1:0]               head_valid,
  input  logic [LANES-1:0][2:0]          head_bank,
  input  logic [LANES-1:0][7:0]          head_index,
  input  logic [LANES-1:0][KEY_BITS-1:0] head_key,
  input  logic [LANES-1:0]               head_flags,

  input  logic                           write_valid,
  input  logic [2:0]                     write_bank,
  input  logic [7:0]                     write_index,
  input  logic [TABLE_BITS-1:0]          write_data,

  output logic                           response_valid,
  output logic [1:0]                     response_lane,
  output logic [1:0]                     response_action,
  output logic [EGRESS_BITS-1:0]         response_egress,
  output logic                           response_flags
);

  logic [LANES-1:0]            lane_grant;
  logic [BANKS-1:0][LANES-1:0] bank_grant;
  logic [BANKS-1:0]            bank_requested;
  logic [BANKS-1:0]            bank_write;
  logic                        sram_enable;
  logic                        sram_write;
  logic [7:0]                  sram_address;
  logic [TABLE_BITS-1:0]       bucket;
  logic                        key_valid;
  logic [KEY_BITS-1:0]         key;
  logic                        key_flags;
  logic [1:0]                  key_lane;

  // local copy of the bank arbitration
  irb_bank_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_valid     (head_valid),
    .head_bank      (head_bank),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .lane_grant     (lane_grant),
    .bank_grant     (bank_grant),
    .bank_requested (bank_requested),
    .bank_write     (bank_write)
  );

  irb_request_mux u_request_mux (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .grant        (bank_grant[BANK]),
    .requested    (bank_requested[BANK]),
    .write_grant  (bank_write[BANK]),
    .head_index   (head_index),
    .head_key     (head_key),
    .head_flags   (head_flags),
    .write_index  (write_index),
    .sram_enable  (sram_enable),
    .sram_write   (sram_write),
    .sram_address (sram_address),
    .key_valid    (key_valid),
    .key          (key),
    .key_flags    (key_flags),
    .key_lane     (key_lane)
  );

  irb_sram_256x256 u_sram (
    .clk          (clk),
    .chip_enable  (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (write_data),
    .read_data    (bucket)
  );

  irb_bank_compare u_compare (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .key_valid       (key_valid),
    .key             (key),
    .key_flags       (key_flags),
    .key_lane        (key_lane),
    .bucket          (bucket),
    .response_valid  (response_valid),
    .response_lane   (response_lane),
    .response_action (response_action),
    .response_egress (response_egress),
    .response_flags  (response_flags)
  );

endmodule
