# New registers
clip_node[*]
u_ingress.lq_wr_slot[*]
u_ingress.clip_slot[*]
u_regport.clip_bits[*]

# Read select of page 0, which gains CLIP at 0x09
u_regport.read_misc[0]
u_regport.read_misc[1]
u_regport.read_misc[2]
u_regport.read_misc[3]
u_regport.read_misc[4]
u_regport.read_misc[5]
u_regport.read_misc[6]
u_regport.read_misc[7]
u_regport.read_misc[8]
u_regport.read_misc[9]
u_regport.read_misc[10]
