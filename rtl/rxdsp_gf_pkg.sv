// GF(2^10) with field polynomial x^10 + x^3 + 1, bit b is the coefficient of alpha^b
package rxdsp_gf_pkg;

  typedef logic [9:0] gf_t;
  typedef logic [9:0][9:0] gf_basis_t;

  function automatic gf_t gf_mul(input gf_t a, input gf_t b);
    logic [18:0] product;
    product = '0;
    for (int i = 0; i < 10; i++)
      for (int j = 0; j < 10; j++)
        product[i+j] ^= a[i] & b[j];
    // fold from the top: x^10 = x^3 + 1
    for (int k = 18; k >= 10; k--) begin
      product[k-10] ^= product[k];
      product[k-7] ^= product[k];
    end
    return product[9:0];
  endfunction

  // constant arguments only: elaboration-time use in localparams
  function automatic gf_t gf_alpha_pow(input int exponent);
    gf_t result;
    gf_t base;
    int e;
    e = exponent % 1023;
    if (e < 0)
      e += 1023;
    result = 10'd1;
    base = 10'd2;
    for (int b = 0; b < 10; b++) begin
      if (e[b])
        result = gf_mul(result, base);
      base = gf_mul(base, base);
    end
    return result;
  endfunction

  // images of the basis under a -> a^(2^k), which is linear
  function automatic gf_basis_t gf_frobenius_basis(input int k);
    gf_basis_t basis;
    for (int i = 0; i < 10; i++)
      basis[i] = gf_alpha_pow(i << k);
    return basis;
  endfunction

  // Products with a linear map on the first operand, as one sum of partial
  // products: entry [i][j] is the image of alpha^i times alpha^j. This keeps
  // the map out of the path ahead of the multiplier.
  typedef logic [9:0][9:0][9:0] gf_table_t;

  function automatic gf_table_t gf_product_table(input gf_basis_t basis);
    gf_table_t terms;
    for (int i = 0; i < 10; i++)
      for (int j = 0; j < 10; j++)
        terms[i][j] = gf_mul(basis[i], gf_alpha_pow(j));
    return terms;
  endfunction

  function automatic gf_t gf_mul_table(input gf_t a, input gf_t b, input gf_table_t terms);
    gf_t result;
    result = '0;
    for (int i = 0; i < 10; i++)
      for (int j = 0; j < 10; j++)
        result ^= (a[i] & b[j]) ? terms[i][j] : 10'd0;
    return result;
  endfunction

  // both operands equal: the terms of a[i] a[j] and a[j] a[i] are merged
  function automatic gf_t gf_square_table(input gf_t a, input gf_table_t terms);
    gf_t result;
    result = '0;
    for (int i = 0; i < 10; i++) begin
      result ^= a[i] ? terms[i][i] : 10'd0;
      for (int j = i + 1; j < 10; j++)
        result ^= (a[i] & a[j]) ? terms[i][j] ^ terms[j][i] : 10'd0;
    end
    return result;
  endfunction

  localparam gf_basis_t GF_SQUARE = gf_frobenius_basis(1);
  localparam gf_basis_t GF_POWER_4 = gf_frobenius_basis(2);
  localparam gf_basis_t GF_POWER_16 = gf_frobenius_basis(4);
  localparam gf_table_t GF_SQUARE_TABLE = gf_product_table(GF_SQUARE);
  localparam gf_table_t GF_POWER_4_TABLE = gf_product_table(GF_POWER_4);
  localparam gf_table_t GF_POWER_16_TABLE = gf_product_table(GF_POWER_16);

endpackage
