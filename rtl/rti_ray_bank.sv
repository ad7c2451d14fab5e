// Ray bank control: one bank fills from the conversion while the other drains to the launcher.
module rti_ray_bank (
  input  logic         clk,
  input  logic         reset,

  // conversion side
  input  logic         write_valid,
  input  logic [$bits(rti_pkg::ray_word_t)-1:0] write_word,
  output logic [6:0]   fill_count,

  // launcher side
  output logic         word_valid,
  output logic [$bits(rti_pkg::ray_word_t)-1:0] word,
  input  logic         word_taken,           // only with word_valid

  // SRAMs
  output logic [1:0]   bank_read,
  output logic [1:0]   bank_write,
  output logic [5:0]   bank_address_0,
  output logic [5:0]   bank_address_1,
  output logic [255:0] bank_write_data,
  input  logic [255:0] bank_read_data_0,
  input  logic [255:0] bank_read_data_1
);

  localparam int WORD_BITS = $bits(rti_pkg::ray_word_t);

  logic       fill_bank_q;                   // the other bank drains
  logic [6:0] fill_count_q;
  logic [6:0] drain_count_q;                 // words not yet read
  logic [5:0] drain_pointer_q;
  logic       data_valid_q;                  // the last read's word waits on its bank's output
  logic       data_bank_q;
  logic       read;
  logic [6:0] fill_after;
  logic [6:0] drain_after;
  logic       swap;

  // READ
  // A read is issued only when the bank output holds no word that the launcher has still to take.
  // The launcher takes nothing while frozen, so a freeze stops the reads without a gate of its own.
  assign read = drain_count_q != 7'd0 && (!data_valid_q || word_taken);

  // SWAP
  // The banks swap at the edge that empties the draining one, so the next cycle can already read
  // the word written in this one.
  assign fill_after = fill_count_q + 7'(write_valid);
  assign drain_after = drain_count_q - 7'(read);
  assign swap = drain_after == 7'd0 && fill_after != 7'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_bank_q <= 1'b0;
      fill_count_q <= 7'd0;
      drain_count_q <= 7'd0;
      drain_pointer_q <= 6'd0;
      data_valid_q <= 1'b0;
    end else begin
      if (swap) begin
        fill_bank_q <= !fill_bank_q;
        fill_count_q <= 7'd0;
        drain_count_q <= fill_after;
        drain_pointer_q <= 6'd0;
      end else begin
        fill_count_q <= fill_after;
        drain_count_q <= drain_after;
        drain_pointer_q <= drain_pointer_q + 6'(read);
      end
      data_valid_q <= read || (data_valid_q && !word_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      data_bank_q <= !fill_bank_q;
    end
  end

  // SRAM PORTS
  assign bank_read[0] = read && fill_bank_q;
  assign bank_read[1] = read && !fill_bank_q;
  assign bank_write[0] = write_valid && !fill_bank_q;
  assign bank_write[1] = write_valid && fill_bank_q;
  // A bank is only read while it drains and only written while it fills, so its address follows
  // its role rather than the read strobe.
  assign bank_address_0 = fill_bank_q ? drain_pointer_q : fill_count_q[5:0];
  assign bank_address_1 = fill_bank_q ? fill_count_q[5:0] : drain_pointer_q;
  assign bank_write_data = {{(256 - WORD_BITS){1'b0}}, write_word};

  // LAUNCHER
  assign word_valid = data_valid_q;
  assign word = data_bank_q ? bank_read_data_1[WORD_BITS-1:0] : bank_read_data_0[WORD_BITS-1:0];
  assign fill_count = fill_count_q;

endmodule
