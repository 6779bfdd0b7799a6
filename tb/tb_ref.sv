// Precoder reference arithmetic

package tb_ref;

  // Coefficients of one group, complex values as {Q[15:0], I[15:0]}
  typedef struct packed {
    logic [7:0][31:0] a;
    logic [7:0][31:0] d;
    logic [7:0][31:0] c;
    logic [7:0][31:0] l1;
    logic [7:0][31:0] l2;
    logic [7:0][15:0] m;
    logic [7:0][4:0]  sh;
  } coef_t;

  function automatic longint rnd(input longint x, input int n);
    return (x + (64'sd1 <<< (n - 1))) >>> n;
  endfunction

  function automatic longint sat(input longint x, input int width);
    longint high;
    longint low;
    high = (64'sd1 <<< (width - 1)) - 1;
    low = -(64'sd1 <<< (width - 1));
    if (x > high) return high;
    if (x < low) return low;
    return x;
  endfunction

  function automatic longint re16(input logic [31:0] value);
    return longint'($signed(value[15:0]));
  endfunction

  function automatic longint im16(input logic [31:0] value);
    return longint'($signed(value[31:16]));
  endfunction

  function automatic logic [31:0] pack16(input longint re, input longint im);
    logic [15:0] r;
    logic [15:0] i;
    r = re[15:0];
    i = im[15:0];
    return {i, r};
  endfunction

  // Gram band, banded LDL and reciprocal of one record
  function automatic coef_t factorize(input logic [12:0][63:0] words, input longint alpha, output int clamps);
    /* verilator no_inline_task */
    coef_t k;
    logic [31:0] h [24];
    longint ar [9];
    longint ai [9];
    longint dr [8];
    longint di [8];
    longint cr [8];
    longint ci [8];
    longint gd [8];
    longint g1r [8];
    longint g1i [8];
    longint g2r [8];
    longint g2i [8];
    longint l1r [8];
    longint l1i [8];
    longint l2r [8];
    longint l2i [8];
    longint v1r [8];
    longint v1i [8];
    longint pivot;
    longint mant;
    longint update;
    longint pr;
    longint pi;
    int p;
    int sh;

    // unpack the 24 coefficients
    for (int n = 0; n < 24; n++) begin
      logic [63:0] w;
      w = words[1 + n / 2];
      h[n] = (n % 2 == 1) ? w[63:32] : w[31:0];
    end
    for (int b = 0; b < 8; b++) begin
      ar[b] = re16(h[3 * b]);
      ai[b] = im16(h[3 * b]);
      dr[b] = re16(h[3 * b + 1]);
      di[b] = im16(h[3 * b + 1]);
      cr[b] = re16(h[3 * b + 2]);
      ci[b] = im16(h[3 * b + 2]);
    end
    ar[0] = 0;
    ai[0] = 0;
    ar[8] = 0;
    ai[8] = 0;
    cr[7] = 0;
    ci[7] = 0;

    // form the Gram band
    for (int b = 0; b < 8; b++) begin
      longint energy;
      energy = dr[b] * dr[b] + di[b] * di[b] + ar[b + 1] * ar[b + 1] + ai[b + 1] * ai[b + 1];
      if (b >= 1) energy += cr[b - 1] * cr[b - 1] + ci[b - 1] * ci[b - 1];
      gd[b] = rnd(energy + alpha * 4096, 4);
      g1r[b] = 0;
      g1i[b] = 0;
      g2r[b] = 0;
      g2i[b] = 0;
      if (b >= 1) begin
        g1r[b] = rnd(cr[b - 1] * dr[b - 1] + ci[b - 1] * di[b - 1] + dr[b] * ar[b] + di[b] * ai[b], 4);
        g1i[b] = rnd(cr[b - 1] * di[b - 1] - ci[b - 1] * dr[b - 1] + dr[b] * ai[b] - di[b] * ar[b], 4);
      end
      if (b >= 2) begin
        g2r[b] = rnd(cr[b - 1] * ar[b - 1] + ci[b - 1] * ai[b - 1], 4);
        g2i[b] = rnd(cr[b - 1] * ai[b - 1] - ci[b - 1] * ar[b - 1], 4);
      end
      l1r[b] = 0;
      l1i[b] = 0;
      l2r[b] = 0;
      l2i[b] = 0;
      v1r[b] = 0;
      v1i[b] = 0;
    end

    // run the LDL recursion
    clamps = 0;
    for (int j = 0; j < 8; j++) begin
      update = l1r[j] * v1r[j] + l1i[j] * v1i[j] + l2r[j] * g2r[j] + l2i[j] * g2i[j];
      pivot = gd[j] - rnd(update, 13);
      if (pivot < 4096) begin
        pivot = 4096;
        clamps++;
      end
      p = 0;
      while ((64'sd1 <<< (p + 1)) <= pivot) p++;
      mant = (64'sd1 <<< (p + 16)) / pivot;
      if (mant > 65535) mant = 65535;
      sh = p - 8;
      k.m[j] = mant[15:0];
      k.sh[j] = sh[4:0];
      if (j + 1 <= 7) begin
        pr = l1r[j] * g2r[j + 1] + l1i[j] * g2i[j + 1];
        pi = l1r[j] * g2i[j + 1] - l1i[j] * g2r[j + 1];
        v1r[j + 1] = g1r[j + 1] - rnd(pr, 13);
        v1i[j + 1] = g1i[j + 1] - rnd(pi, 13);
        l1r[j + 1] = sat(rnd(v1r[j + 1] * mant, sh + 11), 16);
        l1i[j + 1] = sat(rnd(v1i[j + 1] * mant, sh + 11), 16);
      end
      if (j + 2 <= 7) begin
        l2r[j + 2] = sat(rnd(g2r[j + 2] * mant, sh + 11), 16);
        l2i[j + 2] = sat(rnd(g2i[j + 2] * mant, sh + 11), 16);
      end
    end

    // keep what the apply steps read
    for (int b = 0; b < 8; b++) begin
      k.a[b] = pack16(ar[b], ai[b]);
      k.d[b] = pack16(dr[b], di[b]);
      k.c[b] = pack16(cr[b], ci[b]);
      k.l1[b] = pack16(l1r[b], l1i[b]);
      k.l2[b] = pack16(l2r[b], l2i[b]);
    end
    return k;
  endfunction

  // Steps C, F, S, B and output rounding, one {sat, q, i} word a beam
  function automatic logic [7:0][30:0] apply(input coef_t k, input logic [7:0][23:0] s);
    /* verilator no_inline_task */
    logic [7:0][30:0] y;
    longint sr [10];
    longint si [10];
    longint tr [8];
    longint ti [8];
    longint zr [10];
    longint zi [10];
    longint wr [8];
    longint wi [8];
    longint xr [10];
    longint xi [10];
    longint accr;
    longint acci;
    longint yr;
    longint yi;
    longint l1r;
    longint l1i;
    longint l2r;
    longint l2i;
    logic flag;

    // symbols with zero guards at -1 and 8
    for (int n = 0; n < 10; n++) begin
      sr[n] = 0;
      si[n] = 0;
      zr[n] = 0;
      zi[n] = 0;
      xr[n] = 0;
      xi[n] = 0;
    end
    for (int b = 0; b < 8; b++) begin
      sr[b + 1] = longint'($signed(s[b][11:0]));
      si[b + 1] = longint'($signed(s[b][23:12]));
    end

    // step C
    for (int b = 0; b < 8; b++) begin
      accr = re16(k.d[b]) * sr[b + 1] + im16(k.d[b]) * si[b + 1];
      acci = re16(k.d[b]) * si[b + 1] - im16(k.d[b]) * sr[b + 1];
      if (b >= 1) begin
        accr += re16(k.c[b - 1]) * sr[b] + im16(k.c[b - 1]) * si[b];
        acci += re16(k.c[b - 1]) * si[b] - im16(k.c[b - 1]) * sr[b];
      end
      if (b <= 6) begin
        accr += re16(k.a[b + 1]) * sr[b + 2] + im16(k.a[b + 1]) * si[b + 2];
        acci += re16(k.a[b + 1]) * si[b + 2] - im16(k.a[b + 1]) * sr[b + 2];
      end
      tr[b] = rnd(accr, 10);
      ti[b] = rnd(acci, 10);
    end

    // step F, z_b kept at index b + 2
    for (int b = 0; b < 8; b++) begin
      l1r = re16(k.l1[b]);
      l1i = im16(k.l1[b]);
      l2r = re16(k.l2[b]);
      l2i = im16(k.l2[b]);
      accr = tr[b] * 8192 - (l1r * zr[b + 1] - l1i * zi[b + 1]) - (l2r * zr[b] - l2i * zi[b]);
      acci = ti[b] * 8192 - (l1r * zi[b + 1] + l1i * zr[b + 1]) - (l2r * zi[b] + l2i * zr[b]);
      zr[b + 2] = sat(rnd(accr, 13), 20);
      zi[b + 2] = sat(rnd(acci, 13), 20);
    end

    // step S
    for (int b = 0; b < 8; b++) begin
      wr[b] = sat(rnd(zr[b + 2] * longint'(k.m[b]), int'(k.sh[b])), 20);
      wi[b] = sat(rnd(zi[b + 2] * longint'(k.m[b]), int'(k.sh[b])), 20);
    end

    // step B, x_b kept at index b
    for (int b = 7; b >= 0; b--) begin
      l1r = 0;
      l1i = 0;
      l2r = 0;
      l2i = 0;
      if (b <= 6) begin
        l1r = re16(k.l1[b + 1]);
        l1i = im16(k.l1[b + 1]);
      end
      if (b <= 5) begin
        l2r = re16(k.l2[b + 2]);
        l2i = im16(k.l2[b + 2]);
      end
      accr = wr[b] * 8192 - (l1r * xr[b + 1] + l1i * xi[b + 1]) - (l2r * xr[b + 2] + l2i * xi[b + 2]);
      acci = wi[b] * 8192 - (l1r * xi[b + 1] - l1i * xr[b + 1]) - (l2r * xi[b + 2] - l2i * xr[b + 2]);
      xr[b] = sat(rnd(accr, 13), 20);
      xi[b] = sat(rnd(acci, 13), 20);
    end

    // output rounding
    for (int b = 0; b < 8; b++) begin
      yr = sat(rnd(xr[b], 4), 15);
      yi = sat(rnd(xi[b], 4), 15);
      flag = (yr != rnd(xr[b], 4)) || (yi != rnd(xi[b], 4));
      y[b] = {flag, yi[14:0], yr[14:0]};
    end
    return y;
  endfunction

endpackage
