# Clock frequencies of the triplet seeder

# Machine clock and PLL 1
FREQUENCY PORT "mclk" 40 MHZ;
FREQUENCY NET "clk_machine" 40 MHZ;
FREQUENCY NET "clk_core" 80 MHZ;
FREQUENCY NET "clk_edge" 240 MHZ;
FREQUENCY NET "clk_edge_right" 240 MHZ;

# Link edge clocks and divided clocks
FREQUENCY NET "eclk_left" 240 MHZ;
FREQUENCY NET "eclk_right" 240 MHZ;
FREQUENCY NET "clk_rx_left" 120 MHZ;
FREQUENCY NET "clk_right" 120 MHZ;

# Local oscillator and PLL 2
FREQUENCY PORT "osc_clk" 25 MHZ;
FREQUENCY NET "clk_sram" 100 MHZ;
FREQUENCY NET "clk_control" 50 MHZ;
