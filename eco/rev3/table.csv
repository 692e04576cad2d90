kind,instance,cell,connections,function
spare,spare_c34_nor2x1_0,NOR2x1_ASAP7_75t_L,A=u_ola._0238_ B=u_ola._0762_ Y=eco3_low_ok_i,I has bit 13 set and bit 12 or the rounding carry (not below -2048 when negative)
spare,spare_c34_nor2x1_1,NOR2x1_ASAP7_75t_L,A=u_ola._0211_ B=u_ola._0692_ Y=eco3_low_ok_q,the same for Q
spare,spare_c34_oai22x1_0,OAI22x1_ASAP7_75t_L,A1=u_ola._0239_ A2=eco3_low_ok_i B1=u_ola._0212_ B2=eco3_low_ok_q Y=eco3_clip_low,I or Q below -2048
spare,spare_c34_invx1_1,INVx1_ASAP7_75t_L,A=eco3_clip_low Y=eco3_clip_low_n,neither I nor Q below -2048
spare,spare_c34_ao22x1_0,AO22x1_ASAP7_75t_L,A1=u_ola._0763_ A2=u_ola._0693_ B1=spare_c34_lo B2=spare_c34_lo Y=eco3_clip_high_n,sum_valid and neither I nor Q above 2047 (AND of two nets)
spare,spare_c34_nand2x1_0,NAND2x1_ASAP7_75t_L,A=u_ola._0647_ B=net1819 Y=eco3_idle,sum_valid low or the clk-side reset asserted
spare,spare_c34_aoi21x1_0,AOI21x1_ASAP7_75t_L,A1=eco3_clip_low_n A2=eco3_clip_high_n B=eco3_idle Y=eco3_clip_set,sum_valid and a saturated sample in I or Q
spare,spare_c34_sdfhx1_0,SDFHx1_ASAP7_75t_L,D=eco3_clip_set QN=eco3_clip_stage_n,u_ola.out_clip (output QN inverted)
spare,spare_c34_bufx4f_0,BUFx4f_ASAP7_75t_L,A=eco3_clip_stage_n Y=eco3_clip_stage_far_n,drives the 160 um run to the register port
spare,spare_c30_sdfhx1_0,SDFHx1_ASAP7_75t_L,D=eco3_clip_next QN=eco3_clip_n,u_regs.u_core.sticky[4] (STATUS.CLIP; output QN inverted)
spare,spare_c30_invx1_0,INVx1_ASAP7_75t_L,A=eco3_clip_n Y=eco3_clip,STATUS.CLIP
spare,spare_c30_oai21x1_0,OAI21x1_ASAP7_75t_L,A1=_1380_ A2=_0105_ B=eco3_clip Y=eco3_clip_drop,CLIP low or cleared by this cycle's STATUS write with bit 4
spare,spare_c30_invx1_1,INVx1_ASAP7_75t_L,A=u_remap._2651_ Y=eco3_reset,clk-side reset asserted
spare,spare_c30_aoi21x1_0,AOI21x1_ASAP7_75t_L,A1=eco3_clip_stage_far_n A2=eco3_clip_drop B=eco3_reset Y=eco3_clip_next,"next CLIP: set, or kept unless cleared, and 0 in reset"
spare,spare_c30_ao22x1_0,AO22x1_ASAP7_75t_L,A1=_0906_ A2=eco3_clip B1=_0917_ B2=_0917_ Y=eco3_rdata4,read data bit 4 with CLIP on a STATUS read
spare,spare_c20_nor2x1_0,NOR2x1_ASAP7_75t_L,A=_0904_ B=net1610 Y=eco3_not_scratch_table,no SCRATCH read and no table read captured
spare,spare_c20_nand2x1_0,NAND2x1_ASAP7_75t_L,A=_0921_ B=eco3_not_scratch_table Y=eco3_id_read_n,no ID read captured
spare,spare_c20_ao22x1_0,AO22x1_ASAP7_75t_L,A1=_0921_ A2=eco3_id_read_n B1=spare_c20_lo B2=spare_c20_lo Y=eco3_rdata8_other,read data bit 8 from SCRATCH or the table (VERSION bit 0 dropped)
spare,spare_c20_invx1_0,INVx1_ASAP7_75t_L,A=_0924_ Y=eco3_rdata9_n,read data bit 9 inverted
spare,spare_c20_nand2x1_1,NAND2x1_ASAP7_75t_L,A=eco3_rdata9_n B=eco3_id_read_n Y=eco3_rdata9,read data bit 9 with VERSION bit 1 on an ID read
moved,u_regs.u_core.cross_rdata[4]$_DFFE_PP_,SDFHx1_ASAP7_75t_L,D=eco3_rdata4,was _0917_
moved,_1793_,AO221x1_ASAP7_75t_R,C=eco3_rdata8_other,was _0921_
moved,u_regs.u_core.cross_rdata[9]$_DFFE_PP_,SDFHx1_ASAP7_75t_L,D=eco3_rdata9,was _0924_
