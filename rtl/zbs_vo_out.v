module zbs_vo_out (
  input  wire        clk,
  input  wire        crst_n,
  input  wire        scan_en,
  output reg         vo_valid,
  output reg  [63:0] vo_data,
  input  wire        vo_ready,
  input  wire        push,
  input  wire [63:0] push_data,
  output reg  [2:0]  free,
  output wire        pop
);

  // the port register and three entries behind it make the four entries
  reg [63:0] entry_data0;
  reg [63:0] entry_data1;
  reg [63:0] entry_data2;
  reg [1:0]  write_slot;
  reg [1:0]  read_slot;
  reg [1:0]  count;

  assign pop = vo_valid & vo_ready;

  // only the port register and the counters depend on vo_ready
  wire       port_load = pop | !vo_valid;
  wire       held = count != 2'd0;
  wire [63:0] entry_head = (read_slot == 2'd0) ? entry_data0 : (read_slot == 2'd1) ? entry_data1 : entry_data2;
  wire [63:0] port_next = held ? entry_head : push_data;
  wire       take_entry = port_load & held;
  wire       bypass = port_load & !held & push;
  wire       store = push & !bypass;
  wire       port_valid_next = held | push | (vo_valid & !pop);
  wire [2:0] total_next = {1'b0, count} + {2'b00, store} - {2'b00, take_entry} + {2'b00, port_valid_next};

  function [1:0] next_slot;
    input [1:0] slot;
    begin
      next_slot = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
    end
  endfunction

  // a pushed beat is written into the free entry even when it bypasses to the port; the slot only advances when
  // kept. Each entry is clocked only in the cycles in which it is written.
  wire [2:0] entry_write;
  wire [2:0] entry_clk;

  assign entry_write[0] = push & (write_slot == 2'd0);
  assign entry_write[1] = push & (write_slot == 2'd1);
  assign entry_write[2] = push & (write_slot == 2'd2);

  zbs_icg u_entry0_icg (
    .clk(clk),
    .en(entry_write[0] | !crst_n),
    .test_en(scan_en),
    .gclk(entry_clk[0])
  );

  zbs_icg u_entry1_icg (
    .clk(clk),
    .en(entry_write[1] | !crst_n),
    .test_en(scan_en),
    .gclk(entry_clk[1])
  );

  zbs_icg u_entry2_icg (
    .clk(clk),
    .en(entry_write[2] | !crst_n),
    .test_en(scan_en),
    .gclk(entry_clk[2])
  );

  always @(posedge entry_clk[0] or negedge crst_n) begin
    if (!crst_n) begin
      entry_data0 <= 64'd0;
    end else begin
      entry_data0 <= push_data;
    end
  end

  always @(posedge entry_clk[1] or negedge crst_n) begin
    if (!crst_n) begin
      entry_data1 <= 64'd0;
    end else begin
      entry_data1 <= push_data;
    end
  end

  always @(posedge entry_clk[2] or negedge crst_n) begin
    if (!crst_n) begin
      entry_data2 <= 64'd0;
    end else begin
      entry_data2 <= push_data;
    end
  end

  always @(posedge clk or negedge crst_n) begin
    if (!crst_n) begin
      vo_data <= 64'd0;
    end else if (port_load) begin
      vo_data <= port_next;
    end
  end

  always @(posedge clk or negedge crst_n) begin
    if (!crst_n) begin
      vo_valid <= 1'b0;
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      count <= 2'd0;
      free <= 3'd4;
    end else begin
      if (port_load) begin
        vo_valid <= held | push;
      end
      if (store) begin
        write_slot <= next_slot(write_slot);
      end
      if (take_entry) begin
        read_slot <= next_slot(read_slot);
      end
      count <= count + {1'b0, store} - {1'b0, take_entry};
      free <= 3'd4 - total_next;
    end
  end

endmodule
