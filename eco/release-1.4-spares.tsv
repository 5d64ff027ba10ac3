# ============================================================================
# release-1.4-spares.tsv
# Spares used by the release 1.4 change, and their nets
# ============================================================================
# A pin marked tie stays on its cluster's tie cell. Every other name is a net
# of the 1.3 top, or a new net of the change (eco14_*).
instance	cell	cluster	computes	pins
spare_02_22	NOR2x1_ASAP7_75t_R	02	lane 0 count bits 0 to 20 all ones	A=_14365_ B=_00213_ Y=eco14_lane0_low
spare_02_9	AO32x1_ASAP7_75t_R	02	lane 0 count bits 21 to 23 all ones	A1=_13868_ A2=_13886_ A3=_13899_ B1=tie B2=tie Y=eco14_lane0_ones1
spare_02_8	AO32x1_ASAP7_75t_R	02	lane 0 count bits 24 to 26 all ones	A1=_13912_ A2=_13921_ A3=_13938_ B1=tie B2=tie Y=eco14_lane0_ones2
spare_02_10	AO32x1_ASAP7_75t_R	02	lane 0 count bits 27 to 29 all ones	A1=_13951_ A2=_13964_ A3=_13981_ B1=tie B2=tie Y=eco14_lane0_ones3
spare_02_15	AND2x2_ASAP7_75t_R	02	lane 0 count bits 30 to 31 all ones	A=_13985_ B=_14003_ Y=eco14_lane0_ones4
spare_02_16	AND2x2_ASAP7_75t_R	02	lane 0 count bits 21 to 26 all ones	A=eco14_lane0_ones1 B=eco14_lane0_ones2 Y=eco14_lane0_ones5
spare_02_12	AO221x1_ASAP7_75t_R	02	lane 0 count bits 27 to 31 all ones	A1=eco14_lane0_ones3 A2=eco14_lane0_ones4 B1=tie B2=tie C=tie Y=eco14_lane0_ones6
spare_02_11	AO221x1_ASAP7_75t_R	02	lane 0 count bits 21 to 31 all ones	A1=eco14_lane0_ones5 A2=eco14_lane0_ones6 B1=tie B2=tie C=tie Y=eco14_lane0_ones7
spare_06_21	AO21x1_ASAP7_75t_R	06	lane 0 stall (low), or count at 0xFFFFFFFF	A1=eco14_lane0_low A2=eco14_lane0_ones7 B=net5292 Y=eco14_lane0_stall_n
spare_03_8	AO32x1_ASAP7_75t_R	03	lane 3 count bits 15 to 17 all ones	A1=_13795_ A2=_13809_ A3=_13822_ B1=tie B2=tie Y=eco14_lane3_ones1
spare_03_9	AO32x1_ASAP7_75t_R	03	lane 3 count bits 18 to 20 all ones	A1=_13835_ A2=_13848_ A3=_13861_ B1=tie B2=tie Y=eco14_lane3_ones2
spare_03_10	AO32x1_ASAP7_75t_R	03	lane 3 count bits 21 to 23 all ones	A1=_13870_ A2=_13887_ A3=_13900_ B1=tie B2=tie Y=eco14_lane3_ones3
spare_03_15	AND2x2_ASAP7_75t_R	03	lane 3 count bits 24 to 25 all ones	A=_13913_ B=_13919_ Y=eco14_lane3_ones4
spare_03_16	AND2x2_ASAP7_75t_R	03	lane 3 count bits 26 to 27 all ones	A=_13939_ B=_13952_ Y=eco14_lane3_ones5
spare_03_11	AO221x1_ASAP7_75t_R	03	lane 3 count bits 28 to 29 all ones	A1=_13965_ A2=_13977_ B1=tie B2=tie C=tie Y=eco14_lane3_ones6
spare_03_22	NOR2x1_ASAP7_75t_R	03	lane 3 count bits 30 to 31 all ones	A=_00127_ B=_00128_ Y=eco14_lane3_ones7
spare_03_12	AO221x1_ASAP7_75t_R	03	lane 3 count bits 15 to 20 all ones	A1=eco14_lane3_ones1 A2=eco14_lane3_ones2 B1=tie B2=tie C=tie Y=eco14_lane3_ones8
spare_03_19	OA22x2_ASAP7_75t_R	03	lane 3 count bits 21 to 25 all ones	A1=eco14_lane3_ones3 A2=tie B1=eco14_lane3_ones4 B2=tie Y=eco14_lane3_ones9
spare_03_21	AO21x1_ASAP7_75t_R	03	lane 3 count bits 26 to 29 all ones	A1=eco14_lane3_ones5 A2=eco14_lane3_ones6 B=tie Y=eco14_lane3_ones10
spare_02_19	OA22x2_ASAP7_75t_R	02	lane 3 count bits 15 to 25 all ones	A1=eco14_lane3_ones8 A2=tie B1=eco14_lane3_ones9 B2=tie Y=eco14_lane3_ones11
spare_02_21	AO21x1_ASAP7_75t_R	02	lane 3 count bits 26 to 31 all ones	A1=eco14_lane3_ones10 A2=eco14_lane3_ones7 B=tie Y=eco14_lane3_ones12
spare_06_8	AO32x1_ASAP7_75t_R	06	lane 3 stall (low), or count at 0xFFFFFFFF	A1=_14066_ A2=eco14_lane3_ones11 A3=eco14_lane3_ones12 B1=net9282 B2=net9282 Y=eco14_lane3_stall_n
spare_06_22	NOR2x1_ASAP7_75t_R	06	lane 1 count bits 0 to 16 all ones	A=_14258_ B=_00177_ Y=eco14_lane1_low
spare_09_10	AO32x1_ASAP7_75t_R	09	lane 1 count bits 17 to 19 all ones	A1=_13824_ A2=_13837_ A3=_13850_ B1=tie B2=tie Y=eco14_lane1_ones1
spare_09_8	AO32x1_ASAP7_75t_R	09	lane 1 count bits 20 to 22 all ones	A1=_13863_ A2=_13867_ A3=_13889_ B1=tie B2=tie Y=eco14_lane1_ones2
spare_09_9	AO32x1_ASAP7_75t_R	09	lane 1 count bits 23 to 25 all ones	A1=_13902_ A2=_13915_ A3=_13922_ B1=tie B2=tie Y=eco14_lane1_ones3
spare_09_15	AND2x2_ASAP7_75t_R	09	lane 1 count bits 26 to 27 all ones	A=_13941_ B=_13954_ Y=eco14_lane1_ones4
spare_09_16	AND2x2_ASAP7_75t_R	09	lane 1 count bits 28 to 29 all ones	A=_13967_ B=_13979_ Y=eco14_lane1_ones5
spare_09_22	NOR2x1_ASAP7_75t_R	09	lane 1 count bits 30 to 31 all ones	A=_00191_ B=_00192_ Y=eco14_lane1_ones6
spare_09_12	AO221x1_ASAP7_75t_R	09	lane 1 count bits 17 to 22 all ones	A1=eco14_lane1_ones1 A2=eco14_lane1_ones2 B1=tie B2=tie C=tie Y=eco14_lane1_ones7
spare_09_11	AO221x1_ASAP7_75t_R	09	lane 1 count bits 23 to 27 all ones	A1=eco14_lane1_ones3 A2=eco14_lane1_ones4 B1=tie B2=tie C=tie Y=eco14_lane1_ones8
spare_09_19	OA22x2_ASAP7_75t_R	09	lane 1 count bits 28 to 31 all ones	A1=eco14_lane1_ones5 A2=tie B1=eco14_lane1_ones6 B2=tie Y=eco14_lane1_ones9
spare_09_21	AO21x1_ASAP7_75t_R	09	lane 1 count bits 17 to 27 all ones	A1=eco14_lane1_ones7 A2=eco14_lane1_ones8 B=tie Y=eco14_lane1_ones10
spare_06_9	AO32x1_ASAP7_75t_R	06	lane 1 stall (low), or count at 0xFFFFFFFF	A1=eco14_lane1_low A2=eco14_lane1_ones10 A3=eco14_lane1_ones9 B1=net353 B2=net353 Y=eco14_lane1_stall_n
spare_08_22	NOR2x1_ASAP7_75t_R	08	lane 2 count bits 0 to 17 all ones	A=_14164_ B=_00146_ Y=eco14_lane2_low
spare_08_8	AO32x1_ASAP7_75t_R	08	lane 2 count bits 18 to 20 all ones	A1=_13836_ A2=_13849_ A3=_13862_ B1=tie B2=tie Y=eco14_lane2_ones1
spare_08_10	AO32x1_ASAP7_75t_R	08	lane 2 count bits 21 to 23 all ones	A1=_13869_ A2=_13888_ A3=_13901_ B1=tie B2=tie Y=eco14_lane2_ones2
spare_08_9	AO32x1_ASAP7_75t_R	08	lane 2 count bits 24 to 26 all ones	A1=_13914_ A2=_13920_ A3=_13940_ B1=tie B2=tie Y=eco14_lane2_ones3
spare_08_15	AND2x2_ASAP7_75t_R	08	lane 2 count bits 27 to 28 all ones	A=_13953_ B=_13966_ Y=eco14_lane2_ones4
spare_08_16	AND2x2_ASAP7_75t_R	08	lane 2 count bits 29 to 30 all ones	A=_13978_ B=_13986_ Y=eco14_lane2_ones5
spare_08_12	AO221x1_ASAP7_75t_R	08	lane 2 count bits 18 to 23 all ones	A1=eco14_lane2_ones1 A2=eco14_lane2_ones2 B1=tie B2=tie C=tie Y=eco14_lane2_ones6
spare_08_11	AO221x1_ASAP7_75t_R	08	lane 2 count bits 24 to 28 all ones	A1=eco14_lane2_ones3 A2=eco14_lane2_ones4 B1=tie B2=tie C=tie Y=eco14_lane2_ones7
spare_08_19	OA22x2_ASAP7_75t_R	08	lane 2 count bits 29 to 31 all ones	A1=eco14_lane2_ones5 A2=tie B1=_14005_ B2=tie Y=eco14_lane2_ones8
spare_08_21	AO21x1_ASAP7_75t_R	08	lane 2 count bits 18 to 28 all ones	A1=eco14_lane2_ones6 A2=eco14_lane2_ones7 B=tie Y=eco14_lane2_ones9
spare_06_10	AO32x1_ASAP7_75t_R	06	lane 2 stall (low), or count at 0xFFFFFFFF	A1=eco14_lane2_low A2=eco14_lane2_ones9 A3=eco14_lane2_ones8 B1=net9283 B2=net9283 Y=eco14_lane2_stall_n
spare_04_21	AO21x1_ASAP7_75t_R	04	read data bit 0, also set at the ID address (0x000)	A1=net7180 A2=net5282 B=net2171 Y=eco14_id_bit0
