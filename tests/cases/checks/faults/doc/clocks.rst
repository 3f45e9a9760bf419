==========
6 Clocks
==========

The following table gives the clock.

=========  =========  ==========
Clock      Frequency  Source
=========  =========  ==========
clk_osc    25 MHz     oscillator
=========  =========  ==========
