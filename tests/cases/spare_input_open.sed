s/ ( spare_07_nand2_1 B )//
