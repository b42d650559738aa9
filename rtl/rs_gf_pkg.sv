// Arithmetic in GF(2^8) with primitive polynomial 0x11D and alpha = 0x02.
package rs_gf_pkg;

  typedef logic [7:0] gf_t;

  // Bits 8k+7 to 8k of a matrix select the input bits whose sum is output bit k.
  typedef logic [63:0] gf_matrix_t;

  localparam gf_t GF_REDUCTION = 8'h1D;   // x^8 = x^4 + x^3 + x^2 + 1

  // MULTIPLY BY ALPHA

  function automatic gf_t gf_xtime(input gf_t value);
    gf_t shifted;
    shifted = {value[6:0], 1'b0};
    if (value[7]) begin
      shifted = shifted ^ GF_REDUCTION;
    end
    return shifted;
  endfunction

  // ALPHA POWERS

  function automatic gf_t gf_alpha_pow(input int exponent);
    gf_t power;
    int reduced;
    power = 8'h01;
    reduced = exponent % 255;
    if (reduced < 0) begin
      reduced = reduced + 255;
    end
    for (int step = 0; step < reduced; step++) begin
      power = gf_xtime(power);
    end
    return power;
  endfunction

  // CONSTANT MULTIPLY

  function automatic gf_matrix_t gf_const_matrix(input gf_t factor);
    gf_matrix_t matrix;
    gf_t column;
    column = factor;
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 8; k++) begin
        matrix[8 * k + b] = column[k];
      end
      column = gf_xtime(column);
    end
    return matrix;
  endfunction

  function automatic gf_t gf_mul_const(input gf_t value, input gf_t factor);
    gf_matrix_t matrix;
    gf_t product;
    matrix = gf_const_matrix(factor);
    for (int k = 0; k < 8; k++) begin
      product[k] = ^(value & matrix[8 * k +: 8]);
    end
    return product;
  endfunction

  // SQUARE

  function automatic gf_matrix_t gf_square_matrix();
    gf_matrix_t matrix;
    gf_t column;
    for (int b = 0; b < 8; b++) begin
      column = gf_alpha_pow(2 * b);
      for (int k = 0; k < 8; k++) begin
        matrix[8 * k + b] = column[k];
      end
    end
    return matrix;
  endfunction

  function automatic gf_t gf_square(input gf_t value);
    gf_matrix_t matrix;
    gf_t square;
    matrix = gf_square_matrix();
    for (int k = 0; k < 8; k++) begin
      square[k] = ^(value & matrix[8 * k +: 8]);
    end
    return square;
  endfunction

  // GENERAL MULTIPLY

  // Each output bit is one balanced XOR over the eight partial products.
  function automatic gf_t gf_mul(input gf_t a, input gf_t b);
    logic [63:0] partial;   // bit 8j+k is bit k of a * x^j when b[j] is set
    gf_t shifted;
    logic [7:0] column;
    gf_t product;
    shifted = a;
    for (int j = 0; j < 8; j++) begin
      for (int k = 0; k < 8; k++) begin
        partial[8 * j + k] = shifted[k] & b[j];
      end
      shifted = gf_xtime(shifted);
    end
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 8; j++) begin
        column[j] = partial[8 * j + k];
      end
      product[k] = ^column;
    end
    return product;
  endfunction

  // LINEAR MAP

  function automatic gf_t gf_apply(input gf_matrix_t matrix, input gf_t value);
    gf_t result;
    for (int k = 0; k < 8; k++) begin
      result[k] = ^(value & matrix[8 * k +: 8]);
    end
    return result;
  endfunction

  // GF(16) WITH POLYNOMIAL y^4 + y + 1

  function automatic logic [3:0] gf16_xtime(input logic [3:0] value);
    return {value[2:0], 1'b0} ^ {2'b00, value[3], value[3]};
  endfunction

  function automatic logic [3:0] gf16_mul(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] a1;
    logic [3:0] a2;
    logic [3:0] a3;
    a1 = gf16_xtime(a);
    a2 = gf16_xtime(a1);
    a3 = gf16_xtime(a2);
    return ((a & {4{b[0]}}) ^ (a1 & {4{b[1]}})) ^ ((a2 & {4{b[2]}}) ^ (a3 & {4{b[3]}}));
  endfunction

  function automatic logic [63:0] gf16_inverse_table();
    logic [63:0] table_bits;
    table_bits = '0;
    for (int a = 1; a < 16; a++) begin
      for (int b = 1; b < 16; b++) begin
        if (gf16_mul(4'(a), 4'(b)) == 4'h1) begin
          table_bits[4 * a +: 4] = 4'(b);
        end
      end
    end
    return table_bits;
  endfunction

  // TOWER FIELD GF((2^4)^2)

  // An element is {h, l} = h z + l, with z^2 = z + TOWER_LAMBDA. The inverse is taken
  // in this form because a 256-entry table loads each of its inputs with about 56 pins.
  function automatic logic [3:0] tower_lambda();
    logic [3:0] lambda;
    logic found;
    lambda = 4'h0;
    for (int candidate = 15; candidate > 0; candidate--) begin
      found = 1'b0;
      for (int t = 0; t < 16; t++) begin
        if ((gf16_mul(4'(t), 4'(t)) ^ 4'(t)) == 4'(candidate)) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        lambda = 4'(candidate);
      end
    end
    return lambda;
  endfunction

  localparam logic [3:0] TOWER_LAMBDA = tower_lambda();

  function automatic gf_t tower_mul(input gf_t x, input gf_t y);
    logic [3:0] high_product;
    high_product = gf16_mul(x[7:4], y[7:4]);
    return {high_product ^ gf16_mul(x[7:4], y[3:0]) ^ gf16_mul(x[3:0], y[7:4]),
            gf16_mul(x[3:0], y[3:0]) ^ gf16_mul(high_product, TOWER_LAMBDA)};
  endfunction

  // Column b of the map is beta^b, for the lowest tower element beta that is a root
  // of the field polynomial x^8 + x^4 + x^3 + x^2 + 1.
  function automatic gf_matrix_t tower_map();
    gf_matrix_t matrix;
    gf_t beta;
    gf_t square;
    gf_t fourth;
    gf_t power;
    beta = 8'h00;
    for (int candidate = 2; candidate < 256; candidate++) begin
      if (beta == 8'h00) begin
        square = tower_mul(gf_t'(candidate), gf_t'(candidate));
        fourth = tower_mul(square, square);
        if ((tower_mul(fourth, fourth) ^ fourth ^ tower_mul(square, gf_t'(candidate)) ^ square) == 8'h01) begin
          beta = gf_t'(candidate);
        end
      end
    end
    power = 8'h01;
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 8; k++) begin
        matrix[8 * k + b] = power[k];
      end
      power = tower_mul(power, beta);
    end
    return matrix;
  endfunction

  localparam gf_matrix_t TOWER_MAP = tower_map();

  function automatic gf_matrix_t tower_unmap();
    gf_matrix_t matrix;
    gf_t image;
    matrix = '0;
    for (int v = 1; v < 256; v++) begin
      image = gf_apply(TOWER_MAP, gf_t'(v));
      for (int k = 0; k < 8; k++) begin
        if (image == gf_t'(1 << k)) begin
          for (int j = 0; j < 8; j++) begin
            matrix[8 * j + k] = v[j];
          end
        end
      end
    end
    return matrix;
  endfunction

  localparam gf_matrix_t TOWER_UNMAP = tower_unmap();
  localparam logic [63:0] GF16_INVERSE = gf16_inverse_table();

  function automatic gf_t gf_to_tower(input gf_t value);
    return gf_apply(TOWER_MAP, value);
  endfunction

  // (h z + l)^-1 = (h z + h + l) / (h^2 TOWER_LAMBDA + h l + l^2), returned in the
  // polynomial basis. Zero maps to zero.
  function automatic gf_t gf_tower_inv(input gf_t tower);
    logic [3:0] high;
    logic [3:0] low;
    logic [3:0] norm;
    logic [3:0] norm_inverse;
    high = tower[7:4];
    low = tower[3:0];
    norm = gf16_mul(gf16_mul(high, high), TOWER_LAMBDA) ^ gf16_mul(high, low) ^ gf16_mul(low, low);
    norm_inverse = GF16_INVERSE[4 * norm +: 4];
    return gf_apply(TOWER_UNMAP, {gf16_mul(high, norm_inverse), gf16_mul(high ^ low, norm_inverse)});
  endfunction

endpackage
