d0525e3305094c7963a7a8a8e7afa8d78ab9c58681c3991146f290e247b75b13  rtl/agv_sync.sv
3f3ed46dc38c6e00fa8437f63fa5ddd5cc4e087ad4363f8febb6bd7fc46e3e55  rtl/agv_reset_sync.sv
743b456d2ce93812e9f1cc7e1634e088139c71338da3c3500fbab6c2cbb1e92c  rtl/agv_clock_gate.sv
aab8ef50b015b2ad6833a70cb6fb5d035dcca2c8fbf88904ba38089c08f4469d  rtl/agv_bist_collar.sv
f71a950c6eb90169606b8c0bcbd5039eb4220a52c4b10c550fa57f94b887d613  rtl/agv_bank.sv
98aa40e5a20b062ff8449dcafb2347252d4b4356bce904ca8031984714bc21bf  rtl/agv_ram32.sv
ee6daf05d1a851b223f0951d4fd281486d07b58fa054ba1b728e80fe69c528b9  rtl/agv_scratch.sv
9eedeb49a0f76c9844e0580cc92c7c821412f7ad9896d110de7aed788490c502  rtl/agv_fwb_stage.sv
281972d7b64ee0becfd194730504ced2e19a094531f010cea73281872a59fc50  rtl/agv_ahb.sv
d7c94331d89a2c8988ddc73504bebaf3696b57477ba0cc7fe9c6d44f6b47d085  rtl/agv_bist.sv
8b2d4b2996e0cca6b7347862778fd901357cdf037615e41bceeb81bc6a0035a2  rtl/agv_fma.sv
37f7a03155d7590dbc485acf6ebbabe727ff7f009700780a666064024ef40bef  rtl/agv_solver_seed.sv
04d35dcd23e1d51eff0859f861863a326b9637b518a9b8d2842fb907cc9fd295  rtl/agv_solver.sv
ab4ceaa6dd1699cb1b704b6af19ab6bdc21a90c7b5a2c3828468d5a97c836751  rtl/agv_stop_table.sv
d162524d12dbad5af10789dfefa69b9442d44eaab30875a0a0cb4b2973905173  rtl/agv_load.sv
0d4e9c2f7fef0cf924f5f18655079e5fb4b82962bd260d6bfc985ebe5b75b646  rtl/agv_sampler.sv
8df7f6003fd924bdb4e5223303de299a5b5153b6cbdd7e9f90fcb87fb8023eab  rtl/agv_lane.sv
f6d66268ca81fe6016222520759ae9b06f0960e40fea1e3b14865aa042a58cf1  rtl/agv_tracker.sv
f43fa9a2c86f1b0ee3e78a5ae9dea9ae22be27f994fd413a983b36c09af9bbb8  rtl/agv_ctrl.sv
9cdfa72ef59b1067fd690c33b737077c8f0e90e5fb9c5420f5788a0e67fc0e81  rtl/arauca_gv.sv
46438ab2e943df86d12fac6217d129b12b71e153e08ba490a21bc53f4889a100  flow/base_r1_2/agv_tap.sv
