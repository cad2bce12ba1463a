`timescale 1ns / 1ps

package tambourin_ref_pkg;

  localparam int GATES = 128;
  localparam int BEAMS = 4;
  localparam int FIRING_SAMPLES = 2048;
  localparam int MAX_FIRINGS = 16;
  localparam int RECORDS = GATES * BEAMS;
  localparam int FRAME_WORDS = 3078;
  localparam logic [15:0] SYNC_WORD = 16'hD5E3;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_ENSEMBLE = 8'h02;
  localparam logic [7:0] ADDR_PHASE_INC = 8'h03;
  localparam logic [7:0] ADDR_RESULT_SHIFT = 8'h04;
  localparam logic [7:0] ADDR_COMMIT = 8'h05;
  localparam logic [7:0] ADDR_BASIS = 8'h40;
  localparam logic [15:0] ID_VALUE = 16'h7D05;

  // status word bits
  localparam int STATUS_RESTART = 4;
  localparam int STATUS_CONFIG_MISSING = 5;
  localparam int STATUS_OVERRUN = 6;
  localparam int STATUS_SATURATION = 7;

  typedef struct packed {
    logic [7:0]        number;
    logic [15:0]       ensemble;
    logic [15:0]       phase_inc;
    logic [15:0]       result_shift;
    logic [63:0][15:0] basis;
  } config_t;

  // one gate record: R0 field, R1re, R1im
  typedef struct packed {
    logic [31:0] r0_field;
    logic [31:0] r1_real;
    logic [31:0] r1_imag;
  } record_t;

  function automatic config_t default_config();
    config_t c;
    c = '0;
    c.ensemble = 16'h000F;
    c.phase_inc = 16'h1000;
    c.result_shift = 16'h0008;
    for (int n = 0; n < 16; n++) c.basis[n] = 16'd8192;
    return c;
  endfunction

  function automatic int firings_of(config_t c);
    int n;
    n = int'(c.ensemble[3:0]) + 1;
    if (n < 2) n = 2;
    return n;
  endfunction

  function automatic int bases_of(config_t c);
    int k;
    k = int'(c.ensemble[10:8]);
    if (k > 4) k = 4;
    return k;
  endfunction

  function automatic logic [15:0] basis_of(config_t c, int k, int n);
    return c.basis[16 * k + n];
  endfunction

  // orthonormal polynomial bases over the first n samples, 1.0 = 32768
  function automatic config_t polynomial_bases(config_t c, int firings, int count);
    real v[4][16];
    real dot;
    real norm;
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < 16; n++) v[k][n] = 0.0;
      if (k < count && k < firings) begin
        for (int n = 0; n < firings; n++) v[k][n] = (real'(n) - real'(firings - 1) / 2.0) ** k;
        for (int j = 0; j < k; j++) begin
          dot = 0.0;
          for (int n = 0; n < firings; n++) dot += v[k][n] * v[j][n];
          for (int n = 0; n < firings; n++) v[k][n] -= dot * v[j][n];
        end
        norm = 0.0;
        for (int n = 0; n < firings; n++) norm += v[k][n] * v[k][n];
        norm = $sqrt(norm);
        for (int n = 0; n < firings; n++) v[k][n] /= norm;
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < 16; n++) begin
        int q;
        q = $rtoi(v[k][n] * 32768.0 + (v[k][n] >= 0.0 ? 0.5 : -0.5));
        if (q > 32767) q = 32767;
        if (q < -32768) q = -32768;
        c.basis[16 * k + n] = 16'(q);
      end
    end
    return c;
  endfunction

  // oscillator
  function automatic int quarter_table(int k);
    real v;
    v = 32767.0 * $sin(2.0 * 3.14159265358979323846 * (real'(k) + 0.5) / 1024.0);
    return $rtoi(v + 0.5);
  endfunction

  function automatic int oscillator_sin(int index);
    int q;
    int k;
    q = (index >> 8) & 3;
    k = index & 255;
    case (q)
      0: return quarter_table(k);
      1: return quarter_table(255 - k);
      2: return -quarter_table(k);
      default: return -quarter_table(255 - k);
    endcase
  endfunction

  function automatic int oscillator_cos(int index);
    return oscillator_sin((index + 256) & 1023);
  endfunction

  // arithmetic shift right, rounding toward minus infinity
  function automatic longint shift_floor(longint value, int amount);
    return value >>> amount;
  endfunction

  function automatic longint wrap26(longint value);
    logic signed [25:0] w;
    w = value[25:0];
    return longint'(w);
  endfunction

  function automatic longint limit(longint value, longint low, longint high, ref bit hit);
    if (value > high) begin
      hit = 1;
      return high;
    end
    if (value < low) begin
      hit = 1;
      return low;
    end
    return value;
  endfunction

  // sat16((c + 512) >>> 10)
  function automatic logic [15:0] decimator_output(longint comb);
    bit hit;
    longint s;
    hit = 0;
    s = limit(shift_floor(comb + 512, 10), -32768, 32767, hit);
    return 16'(s);
  endfunction

  function automatic longint output_scale(longint value, int amount);
    longint half;
    half = (amount == 0) ? 0 : (longint'(1) <<< (amount - 1));
    return (value + half) >>> amount;
  endfunction

  // wall filter and autocorrelator for one gate of one beam; samples hold {I, Q}
  function automatic record_t filter_gate(config_t c, logic [15:0][31:0] samples);
    int firings;
    int bases;
    int shift;
    longint xi[16];
    longint xq[16];
    longint yi[16];
    longint yq[16];
    longint ci;
    longint cq;
    longint di[4];
    longint dq[4];
    longint fi;
    longint fq;
    longint r0;
    longint r1_real;
    longint r1_imag;
    bit saturated;
    record_t r;

    firings = firings_of(c);
    bases = bases_of(c);
    shift = int'(c.result_shift[3:0]);
    saturated = 0;

    for (int n = 0; n < 16; n++) begin
      xi[n] = longint'($signed(samples[n][31:16]));
      xq[n] = longint'($signed(samples[n][15:0]));
    end

    // projection
    for (int k = 0; k < bases; k++) begin
      ci = 0;
      cq = 0;
      for (int n = 0; n < firings; n++) begin
        ci += longint'($signed(basis_of(c, k, n))) * xi[n];
        cq += longint'($signed(basis_of(c, k, n))) * xq[n];
      end
      di[k] = (ci + 16384) >>> 15;
      dq[k] = (cq + 16384) >>> 15;
    end

    // fit and residual
    for (int n = 0; n < firings; n++) begin
      fi = 0;
      fq = 0;
      for (int k = 0; k < bases; k++) begin
        fi += di[k] * longint'($signed(basis_of(c, k, n)));
        fq += dq[k] * longint'($signed(basis_of(c, k, n)));
      end
      fi = (fi + 16384) >>> 15;
      fq = (fq + 16384) >>> 15;
      yi[n] = limit(xi[n] - fi, -131072, 131071, saturated);
      yq[n] = limit(xq[n] - fq, -131072, 131071, saturated);
    end

    // autocorrelation
    r0 = 0;
    r1_real = 0;
    r1_imag = 0;
    for (int n = 0; n < firings; n++) begin
      r0 += yi[n] * yi[n] + yq[n] * yq[n];
      if (n > 0) begin
        r1_real += yi[n] * yi[n - 1] + yq[n] * yq[n - 1];
        r1_imag += yq[n] * yi[n - 1] - yi[n] * yq[n - 1];
      end
    end

    // output scaling
    r0 = limit(output_scale(r0, shift), 0, (longint'(1) <<< 30) - 1, saturated);
    r1_real = limit(output_scale(r1_real, shift), -(longint'(1) <<< 31), (longint'(1) <<< 31) - 1, saturated);
    r1_imag = limit(output_scale(r1_imag, shift), -(longint'(1) <<< 31), (longint'(1) <<< 31) - 1, saturated);

    r.r0_field = {saturated, 1'b0, r0[29:0]};
    r.r1_real = r1_real[31:0];
    r.r1_imag = r1_imag[31:0];
    return r;
  endfunction

endpackage
