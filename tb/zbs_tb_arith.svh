    // fixed-point arithmetic of the specification, for the bench's own recomputation of an iteration
    function longint round_even(input longint value, input int shift);
      longint magnitude = value < 0 ? -value : value;
      longint quotient = magnitude >>> shift;
      longint remainder = magnitude - (quotient <<< shift);
      longint half = longint'(1) <<< (shift - 1);
      if (remainder > half || (remainder == half && quotient[0]))
        quotient++;
      return value < 0 ? -quotient : quotient;
    endfunction

    function longint clamp_signed(input longint value, input int width, output bit clamped);
      longint high = (longint'(1) <<< (width - 1)) - 1;
      longint low = -(longint'(1) <<< (width - 1));
      clamped = value > high || value < low;
      return value > high ? high : (value < low ? low : value);
    endfunction

    function longint signed16(input bit [15:0] part);
      return longint'($signed(part));
    endfunction

    // row finalise: V = SAT(RNE(acc + (V0 << 10), 10), 16), sat if either part was clamped
    function bit [32:0] row_result(input longint acc_re, input longint acc_im, input bit [31:0] v0);
      bit clamped_re;
      bit clamped_im;
      longint v_re = clamp_signed(round_even(acc_re + (signed16(v0[31:16]) <<< 10), 10), 16, clamped_re);
      longint v_im = clamp_signed(round_even(acc_im + (signed16(v0[15:0]) <<< 10), 10), 16, clamped_im);
      return {clamped_re | clamped_im, 16'(v_re), 16'(v_im)};
    endfunction

    // load update: normalised |V|^2, seed table, one Newton step, Yeff = Y + conj(S) R, I = V Yeff
    function bit [31:0] load_current(input bit [31:0] v, input bit [31:0] y, input bit [31:0] s);
      longint v_re = signed16(v[31:16]);
      longint v_im = signed16(v[15:0]);
      longint m = v_re * v_re + v_im * v_im;
      longint r;
      longint yeff_re;
      longint yeff_im;
      longint i_re;
      longint i_im;
      bit clamped;
      if (m == 0) begin
        r = (longint'(1) <<< 24) - 1;
      end else begin
        int p = 31;
        longint mant;
        longint r0;
        longint t;
        longint r1;
        int e;
        while (!m[p])
          p--;
        mant = ((m <<< (31 - p)) & 64'hFFFFFFFF) >>> 16;
        r0 = ((longint'(1) <<< 24) + (129 + 2 * mant[14:9])) / (2 * (129 + 2 * mant[14:9]));
        t = round_even(mant * r0, 16);
        r1 = round_even(r0 * ((longint'(1) <<< 16) - t), 15);
        e = 28 - p;
        if (e >= 0) begin
          r = r1 <<< e;
          if (r > (longint'(1) <<< 24) - 1)
            r = (longint'(1) <<< 24) - 1;
        end else begin
          r = round_even(r1, -e);
        end
      end
      yeff_re = clamp_signed(signed16(y[31:16]) + round_even(signed16(s[31:16]) * r, 16), 16, clamped);
      yeff_im = clamp_signed(signed16(y[15:0]) - round_even(signed16(s[15:0]) * r, 16), 16, clamped);
      i_re = clamp_signed(round_even(v_re * yeff_re - v_im * yeff_im, 14), 16, clamped);
      i_im = clamp_signed(round_even(v_re * yeff_im + v_im * yeff_re, 14), 16, clamped);
      return {16'(i_re), 16'(i_im)};
    endfunction

    // the last iteration of the step just ended, recomputed from the memory shadow and the current buffers:
    // its voltages and sat flags against the beats, its checksum compares, and the currents it wrote
    task check_last_iteration();
      step_log_t entry = step_log[$];
      int iterations = int'(entry.flags[5:2]);
      int in_region = iterations % 2 ? REGION_IMEM0 : REGION_IMEM1;
      int out_region = iterations % 2 ? REGION_IMEM1 : REGION_IMEM0;
      bit [31:0] current_in [48];
      bit [31:0] current_out [48];
      bit [15:0] row_sum_re [3];
      bit [15:0] row_sum_im [3];
      int checked = 0;
      if (entry.aborted || entry.beats != 48)
        return;
      for (int c = 0; c < 48; c++) begin
        ahb_read(mem_addr(in_region, c / 2, c % 2), current_in[c]);
        ahb_read(mem_addr(out_region, c / 2, c % 2), current_out[c]);
      end
      row_sum_re = '{0, 0, 0};
      row_sum_im = '{0, 0, 0};
      for (int row = 0; row < 51; row++) begin
        int lane = row < 48 ? row % 3 : row - 48;
        int j = row < 48 ? row / 3 : 16;
        longint acc_re = 0;
        longint acc_im = 0;
        bit known = 1'b1;
        for (int c = 0; c < 48; c++) begin
          bit [15:0] addr = mem_addr(lane, j * 24 + c / 2, c % 2);
          bit [31:0] z = shadow.get(addr);
          known &= shadow.is_known(addr);
          acc_re += signed16(z[31:16]) * signed16(current_in[c][31:16]) -
                    signed16(z[15:0]) * signed16(current_in[c][15:0]);
          acc_im += signed16(z[31:16]) * signed16(current_in[c][15:0]) +
                    signed16(z[15:0]) * signed16(current_in[c][31:16]);
        end
        if (!known)
          return;
        if (row < 48) begin
          bit [63:0] beat = step_beats[row];
          bit [32:0] result;
          bit [31:0] expected;
          bit [15:0] v0_addr = mem_addr(REGION_LMEM, row, 1);
          bit [15:0] y_addr = mem_addr(REGION_LMEM, row, 0);
          bit [15:0] s_addr = lmem_s_addr(row, 0);
          row_sum_re[lane] += 16'(acc_re);
          row_sum_im[lane] += 16'(acc_im);
          if (!shadow.is_known(v0_addr) || !shadow.is_known(y_addr) || !shadow.is_known(s_addr))
            continue;
          result = row_result(acc_re, acc_im, shadow.get(v0_addr));
          if (result != {beat[40], beat[31:0]})
            check_failed($sformatf("row %0d of the last iteration: V 0x%08h sat %0d, recomputed 0x%08h sat %0d",
                                   row, beat[31:0], beat[40], result[31:0], result[32]));
          expected = load_current(beat[31:0], shadow.get(y_addr), shadow.get(s_addr));
          if (current_out[row] != expected)
            check_failed($sformatf("current of k = %0d: 0x%08h, recomputed 0x%08h from V 0x%08h", row,
                                   current_out[row], expected, beat[31:0]));
          checked++;
        end else if (row_sum_re[lane] != 16'(acc_re) || row_sum_im[lane] != 16'(acc_im)) begin
          if (lane_fault_expected[lane] == 0)
            check_failed($sformatf("lane %0d: checksum row differs from its rows in the last iteration", lane));
          lane_fault_expected[lane] = 1;
        end
      end
      if (checked < 48)
        note($sformatf("last iteration recomputed for %0d of 48 rows", checked));
    endtask
