# SHA-256 of Release 1.2's slave RTL and routed databases. The RTL's is of rtl/sgm_ahb_slave.sv at commit eccf9a7;
# the databases' are of the build of that commit in its release run M7, written there by
# sha256sum build/sgm_slice/6_final.odb build/sgm_top/6_final.odb
78d3dbf165ff76f0a3a0f6365384a135a3dee410aac1aa19ea33cc64f2aeb1f0  build/release_1_2/rtl/sgm_ahb_slave.sv
138aa58b84c6f553cfaa4107b5b8940ed0c14740d7bae7277a8549c646364957  build/sgm_slice/6_final.odb
50bffc0b9e2f67f5342722625c8888d8f97b1d53cb11dab459b62e1bd8b59a79  build/sgm_top/6_final.odb
