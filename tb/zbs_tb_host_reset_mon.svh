  // the bus as each reset falls, for the sweeps of a reset over an access's answer (zbs_tb_host_reset.svh): a
  // transfer of this slave in its data phase, and whether that cycle is its last (HREADYOUT high)
  bit hr_fabric_fall_in_data = 1'b0;
  bit hr_fabric_fall_last = 1'b0;
  bit hr_compute_fall_in_data = 1'b0;
  bit hr_compute_fall_last = 1'b0;

  always @(negedge hresetn) begin
    hr_fabric_fall_in_data = ahb_data_ours;
    hr_fabric_fall_last = ahb_data_ours && ahb_hreadyout;
  end

  always @(negedge rst_n) begin
    hr_compute_fall_in_data = ahb_data_ours;
    hr_compute_fall_last = ahb_data_ours && ahb_hreadyout;
  end
