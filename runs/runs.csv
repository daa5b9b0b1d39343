run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
01,2026-12-20,0837399,place,-5.912,-3763.1,-0.320,130.7,,776229,first full RTL (working tree); func SDC at slow with ideal clocks and no timing repair; hold at fast; overflow is the global placer's routing estimate (15.0% of tiles); Metal5 core straps dropped after PDN-0179
02,2026-12-20,0837399,place,-5.912,-3763.1,-0.320,130.7,,776229,halo and dead-gap placement blockages; figures unchanged; ci-flow checks pass
03,2026-12-20,0837399,cts,,,,,,,first clock trunk: 7 region legs and one buffer per clock gate; clk_core insertion 3.530 ns and skew 1.830 ns at slow (fail)
04,2026-12-20,0837399,cts,,,,,,,large clock gates moved to their registers with their own legs and clusters of 400 sinks; insertion 2.588 ns (pass) and skew 0.955 ns (fail); tap fanout 10
05,2026-12-20,0837399,cts,,,,,,,groups merged to a tap fanout of 8 and six buffers added on ungated legs; insertion 2.970 ns and skew 1.047 ns (fail)
06,2026-12-20,0837399,cts,,,,,,,added buffers sized from estimated branch delay at 0.09 ns each; insertion 3.128 ns and skew 0.977 ns (fail)
07,2026-12-20,0837399,cts,,,,,,,added buffers at 0.13 ns each; insertion 2.823 ns and skew 0.797 ns at slow (fail); fast 1.015 to 1.501 ns
