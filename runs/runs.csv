run,rtl,stage reached,mclk WNS (ps),mclk TNS (ps),fclk WNS (ps),fclk TNS (ps),hold WNS (ps),overflow,DRC count,cells,cell area (um2),L utilization (%)
placed-1,7606ef4,detailed placement,-36.2,-284.5,-20.1,-53.6,-2.4 (ideal clocks),not routed,not routed,68304,10682,53.6
