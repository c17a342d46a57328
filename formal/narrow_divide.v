// Narrow constant dividers

// The search decodes slots with int divisions by small constants. The standard map
// builds each one 32 bits wide, which costs minutes, so a division by a constant is
// first rebuilt at the width its operands need. Both widths hold the exact result.
(* techmap_celltype = "$div $mod" *)
module narrow_divide (A, B, Y);

  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH = 1;
  parameter B_WIDTH = 1;
  parameter Y_WIDTH = 1;
  parameter _TECHMAP_CELLTYPE_ = "";
  parameter [B_WIDTH-1:0] _TECHMAP_CONSTMSK_B_ = 0;
  parameter [B_WIDTH-1:0] _TECHMAP_CONSTVAL_B_ = 0;

  input  [A_WIDTH-1:0] A;
  input  [B_WIDTH-1:0] B;
  output [Y_WIDTH-1:0] Y;

  // count the divisor bits that carry its value
  function integer divisor_width;
    input integer unused;
    integer bit_index;
    begin
      divisor_width = 1;
      for (bit_index = 0; bit_index < B_WIDTH; bit_index = bit_index + 1) begin
        if (B_SIGNED) begin
          if (bit_index > 0 && _TECHMAP_CONSTVAL_B_[bit_index] != _TECHMAP_CONSTVAL_B_[bit_index-1]) begin
            divisor_width = bit_index + 1;
          end
        end else if (_TECHMAP_CONSTVAL_B_[bit_index]) begin
          divisor_width = bit_index + 1;
        end
      end
    end
  endfunction

  localparam DIVISOR_WIDTH = divisor_width(0);
  localparam RESULT_WIDTH = (A_WIDTH > DIVISOR_WIDTH ? A_WIDTH : DIVISOR_WIDTH) + 1;

  wire _TECHMAP_FAIL_ = !(&_TECHMAP_CONSTMSK_B_) || _TECHMAP_CONSTVAL_B_ == 0 || A_SIGNED != B_SIGNED
                        || (DIVISOR_WIDTH >= B_WIDTH && RESULT_WIDTH >= Y_WIDTH);

  wire [RESULT_WIDTH-1:0] result;

  generate
    if (_TECHMAP_CELLTYPE_ == "$div") begin : g_div
      \$div #(
        .A_SIGNED (A_SIGNED),
        .B_SIGNED (B_SIGNED),
        .A_WIDTH  (A_WIDTH),
        .B_WIDTH  (DIVISOR_WIDTH),
        .Y_WIDTH  (RESULT_WIDTH)
      ) narrow (
        .A (A),
        .B (B[DIVISOR_WIDTH-1:0]),
        .Y (result)
      );
    end else begin : g_mod
      \$mod #(
        .A_SIGNED (A_SIGNED),
        .B_SIGNED (B_SIGNED),
        .A_WIDTH  (A_WIDTH),
        .B_WIDTH  (DIVISOR_WIDTH),
        .Y_WIDTH  (RESULT_WIDTH)
      ) narrow (
        .A (A),
        .B (B[DIVISOR_WIDTH-1:0]),
        .Y (result)
      );
    end

    // extend the exact result
    if (Y_WIDTH <= RESULT_WIDTH) begin : g_cut
      assign Y = result[Y_WIDTH-1:0];
    end else begin : g_extend
      assign Y = {{(Y_WIDTH - RESULT_WIDTH){A_SIGNED ? result[RESULT_WIDTH-1] : 1'b0}}, result};
    end
  endgenerate

endmodule
