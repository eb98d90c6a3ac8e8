// Bad case of checks/peak_activity.sh: the flash delay is drawn at random again once the peak window opens
`timescale 1ns / 1ps

module peak_activity_random_delay;

  initial begin
    @(posedge rce_tb.peak_window);
    rce_tb.flash_delay_max = rce_tb.flash_delay_min + 20;
  end

endmodule
