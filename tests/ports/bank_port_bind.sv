bind fakeregfile_128x64 bank_port_watch u_port_watch (
  .rclk     (rclk),
  .ren_in   (ren_in),
  .raddr_in (raddr_in),
  .wen_in   (wen_in),
  .waddr_in (waddr_in)
);
