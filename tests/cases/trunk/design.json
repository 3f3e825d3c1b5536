{"clocks": [{"port": "clk"}]}
