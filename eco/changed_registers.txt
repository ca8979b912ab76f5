# New registers
clip_node[*]
u_ingress.lq_wr_slot[*]
u_ingress.clip_slot[*]
u_regport.clip_bits[*]
u_regport.read_clip_page

# Read hold, which gains the CLIP term
u_regport.read_hold[0]
u_regport.read_hold[1]
u_regport.read_hold[2]
u_regport.read_hold[3]
u_regport.read_hold[4]
u_regport.read_hold[5]
u_regport.read_hold[6]
u_regport.read_hold[7]
u_regport.read_hold[8]
u_regport.read_hold[9]
u_regport.read_hold[10]
