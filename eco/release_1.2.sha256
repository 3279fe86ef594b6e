b1ef51ce931e2319f47ad4cbe773e1a73e5131c916b817d1d972cd9c0b761294  build/qm_partition/final/qm_partition.gds
e351b35a6041400c4fefc0417692aedbf9660121f0713d8aa3eaf7bdb6bfca03  build/beid_qm/final/beid_qm.gds
