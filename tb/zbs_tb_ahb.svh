  // register map
  localparam bit [15:0] REG_ID = 16'h000;
  localparam bit [15:0] REG_CTRL = 16'h004;
  localparam bit [15:0] REG_TOL = 16'h008;
  localparam bit [15:0] REG_STATUS = 16'h00C;
  localparam bit [15:0] REG_FAULT = 16'h010;
  localparam bit [15:0] REG_STEP_CYCLES = 16'h014;
  localparam bit [15:0] REG_ITER_CYCLES = 16'h018;
  localparam bit [15:0] REG_ITERATIONS = 16'h01C;
  localparam bit [15:0] REG_LOAD_CYCLES = 16'h020;
  localparam bit [15:0] REG_PENDING0 = 16'h024;
  localparam bit [15:0] REG_PENDING1 = 16'h028;
  localparam bit [31:0] ID_VALUE = 32'h5A425331;
  localparam bit [15:0] TOL_RESET = 16'h0010;

  // memory regions: u_zmem0..2, u_imem0, u_imem1, u_vmem, u_lmem
  localparam int REGION_IMEM0 = 3;
  localparam int REGION_IMEM1 = 4;
  localparam int REGION_VMEM = 5;
  localparam int REGION_LMEM = 6;
  localparam bit [15:0] REGION_BASE [7] = '{16'h1000, 16'h2000, 16'h3000, 16'h4000, 16'h4400, 16'h5000, 16'h6000};
  localparam int REGION_WORDS [7] = '{512, 512, 512, 64, 64, 64, 256};

  localparam bit [1:0] TRANS_IDLE = 2'b00;
  localparam bit [1:0] TRANS_BUSY = 2'b01;
  localparam bit [1:0] TRANS_NONSEQ = 2'b10;

  typedef struct {
    bit sel;
    bit [1:0] trans;
    bit write;
    bit [2:0] size;
    bit [15:0] addr;
    bit [31:0] wdata;
    int other_waits;
  } ahb_op_t;

  typedef struct {
    bit error;
    bit aborted;
    bit [31:0] rdata;
    int waits;
    realtime address_time;
    realtime end_time;
  } ahb_result_t;

  function automatic int mem_region(input bit [15:0] addr);
    for (int region = 0; region < 7; region++)
      if (addr >= REGION_BASE[region] && addr < REGION_BASE[region] + 16'(REGION_WORDS[region] * 8))
        return region;
    return -1;
  endfunction

  function automatic bit [15:0] mem_addr(input int region, input int word, input int half);
    return REGION_BASE[region] + 16'(word * 8 + half * 4);
  endfunction

  function automatic bit ahb_format_error(input bit [15:0] addr, input bit [2:0] size);
    if (size > 3'd2)
      return 1'b1;
    if (size == 3'd1 && addr[0])
      return 1'b1;
    if (size == 3'd2 && addr[1:0] != 2'b00)
      return 1'b1;
    if (addr < 16'h1000)
      return size != 3'd2;
    return mem_region(addr) < 0;
  endfunction

  function automatic ahb_op_t ahb_op(input bit write, input bit [15:0] addr, input bit [2:0] size,
                                     input bit [31:0] wdata);
    ahb_op_t op;
    op.sel = 1'b1;
    op.trans = TRANS_NONSEQ;
    op.write = write;
    op.size = size;
    op.addr = addr;
    op.wdata = wdata;
    op.other_waits = 0;
    return op;
  endfunction

  function automatic ahb_op_t ahb_idle_op(input bit selected, input bit [1:0] trans);
    ahb_op_t op;
    op = ahb_op(1'($urandom), 16'($urandom), 3'($urandom), $urandom);
    op.sel = selected;
    op.trans = trans;
    return op;
  endfunction

  function automatic bit [31:0] lane_mask(input bit [15:0] addr, input bit [2:0] size);
    case (size)
      3'd0: return 32'h000000FF << (8 * addr[1:0]);
      3'd1: return 32'h0000FFFF << (16 * addr[1]);
      default: return 32'hFFFFFFFF;
    endcase
  endfunction

  // memory shadow, per 32-bit half: known bits, value, and an allowed second value after an interrupted write
  class mem_shadow_t;
    bit [31:0] value [int];
    bit [31:0] known [int];
    bit [31:0] alternative [int];
    bit has_alternative [int];

    function bit [31:0] mask_of(input bit [15:0] addr, input bit [2:0] size);
      case (size)
        3'd0: return 32'h000000FF << (8 * addr[1:0]);
        3'd1: return 32'h0000FFFF << (16 * addr[1]);
        default: return 32'hFFFFFFFF;
      endcase
    endfunction

    function void forget(input bit [15:0] addr, input bit [31:0] mask = 32'hFFFFFFFF);
      int key = int'(addr >> 2);
      if (known.exists(key)) begin
        known[key] &= ~mask;
        if (known[key] == 32'h0)
          has_alternative[key] = 1'b0;
      end
    endfunction

    function void write(input bit [15:0] addr, input bit [2:0] size, input bit [31:0] data);
      int key = int'(addr >> 2);
      bit [31:0] mask = mask_of(addr, size);
      if (!known.exists(key)) begin
        known[key] = 32'h0;
        value[key] = 32'h0;
        has_alternative[key] = 1'b0;
      end
      if (has_alternative[key]) begin
        known[key] &= mask | ~(value[key] ^ alternative[key]);
        has_alternative[key] = 1'b0;
      end
      value[key] = (value[key] & ~mask) | (data & mask);
      known[key] |= mask;
    endfunction

    // the write may or may not have happened
    function void write_either(input bit [15:0] addr, input bit [2:0] size, input bit [31:0] data);
      int key = int'(addr >> 2);
      bit [31:0] mask = mask_of(addr, size);
      bit [31:0] written;
      if (!known.exists(key))
        return;
      written = (value[key] & ~mask) | (data & mask);
      if (written == value[key] || (has_alternative[key] && written == alternative[key]))
        return;
      if (has_alternative[key]) begin
        known[key] &= ~(mask | (value[key] ^ alternative[key]));
        has_alternative[key] = 1'b0;
        return;
      end
      alternative[key] = written;
      has_alternative[key] = 1'b1;
    endfunction

    function bit is_known(input bit [15:0] addr);
      int key = int'(addr >> 2);
      return known.exists(key) && known[key] == 32'hFFFFFFFF && !has_alternative[key];
    endfunction

    function bit [31:0] get(input bit [15:0] addr);
      int key = int'(addr >> 2);
      return known.exists(key) ? value[key] : 32'h0;
    endfunction

    // compare a read; a full-word match settles an interrupted write
    function bit check(input bit [15:0] addr, input bit [2:0] size, input bit [31:0] data, output string message);
      int key = int'(addr >> 2);
      bit [31:0] mask = mask_of(addr, size);
      bit [31:0] compared;
      message = "";
      if (!known.exists(key))
        return 1'b1;
      compared = known[key] & mask;
      if (((data ^ value[key]) & compared) == 32'h0) begin
        if (has_alternative[key] && mask == 32'hFFFFFFFF && known[key] == 32'hFFFFFFFF)
          has_alternative[key] = 1'b0;
        return 1'b1;
      end
      if (has_alternative[key] && ((data ^ alternative[key]) & compared) == 32'h0) begin
        if (mask == 32'hFFFFFFFF && known[key] == 32'hFFFFFFFF) begin
          value[key] = alternative[key];
          has_alternative[key] = 1'b0;
        end
        return 1'b1;
      end
      if (has_alternative[key])
        message = $sformatf("read 0x%08h at 0x%04h, expected 0x%08h or 0x%08h (known bits 0x%08h)",
                            data & mask, addr, value[key] & mask, alternative[key] & mask, compared);
      else
        message = $sformatf("read 0x%08h at 0x%04h, expected 0x%08h (known bits 0x%08h)",
                            data & mask, addr, value[key] & mask, compared);
      return 1'b0;
    endfunction

    function void forget_region(input int region);
      for (int word = 0; word < REGION_WORDS[region]; word++) begin
        forget(REGION_BASE[region] + 16'(word * 8));
        forget(REGION_BASE[region] + 16'(word * 8 + 4));
      end
    endfunction

    // lane's checksum share against the column sums of its rows: 1 matches, 0 differs, 2 not known
    function int lane_checksum_state(input int lane);
      for (int column = 0; column < 48; column++) begin
        bit [15:0] sum_re = 16'h0;
        bit [15:0] sum_im = 16'h0;
        bit [15:0] addr;
        for (int row = 0; row < 17; row++) begin
          addr = REGION_BASE[lane] + 16'((row * 24 + column / 2) * 8 + (column % 2) * 4);
          if (!is_known(addr))
            return 2;
          if (row < 16) begin
            sum_re += value[int'(addr >> 2)] >> 16;
            sum_im += value[int'(addr >> 2)] & 32'hFFFF;
          end else if (value[int'(addr >> 2)] != {sum_re, sum_im}) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction
  endclass

  mem_shadow_t shadow = new();

  // register shadows: CTRL.FLAT and TOL (clk domain, reset by rst_n)
  bit ctrl_flat_expected = 1'b1;
  bit [15:0] tol_expected = TOL_RESET;

  // HREADY comes from the slave in its data phase; both drive it from flops, so it is taken inside the cycle
  always @(posedge hclk) begin
    #(2.0 * DRIVE_NS);
    ahb_hready = other_phase ? other_ready : ahb_hreadyout;
  end

  // protocol checks on hclk
  int hrst_low_hclk = 0;
  int rst_low_hclk = 0;
  bit ahb_data_ours = 1'b0;
  bit ahb_error_first = 1'b0;
  realtime last_hclk_edge = 0.0;

  always @(posedge hclk) begin
    last_hclk_edge = $realtime;
    hrst_low_hclk = hresetn ? 0 : hrst_low_hclk + 1;
    rst_low_hclk = rst_n ? 0 : rst_low_hclk + 1;
    if (!hresetn) begin
      if (checks_on && (!ahb_hreadyout || ahb_hresp))
        check_failed("HREADYOUT low or HRESP high while hresetn is low");
      ahb_data_ours = 1'b0;
      ahb_error_first = 1'b0;
    end else begin
      if (checks_on) begin
        if (ahb_error_first && !(ahb_hresp && ahb_hreadyout))
          check_failed("ERROR response without its second cycle");
        if (!ahb_error_first && ahb_hresp && ahb_hreadyout)
          check_failed("ERROR response without its first cycle");
        if (!ahb_data_ours && (!ahb_hreadyout || ahb_hresp))
          check_failed("HREADYOUT low or HRESP high with no transfer of this slave in its data phase");
      end
      ahb_error_first = ahb_data_ours && ahb_hresp && !ahb_hreadyout;
      if (ahb_hready)
        ahb_data_ours = ahb_hsel && ahb_htrans[1];
    end
  end
