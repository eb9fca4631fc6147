config pacc_slice_regions;
  design pacc_slice_tb;
  instance pacc_slice_tb.dut use #(.REGIONS(`REGIONS_UNDER_TEST));
endconfig
