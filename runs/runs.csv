run,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,notes
trg_matcher/001,trg_matcher,1589aba,place,-0.970,-35.08,,0.099,,,,stand-in RTL; read-capture flops placed far from their SRAMs
trg_matcher/002,trg_matcher,1efb5e6,place,-0.317,-7.09,-0.399,0.099,,556720,35109,stand-in RTL; read-capture flops fixed beside their SRAMs
