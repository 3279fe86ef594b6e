// The top-level testbench with beid_qm built for 64 queues per partition
config beid_qm_tb_64;
  design beid_qm_tb;
  instance beid_qm_tb.dut use #(.QUEUES(64));
endconfig
