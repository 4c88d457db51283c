38d6cbdf576a22ab77a4d0e90b9c702bbeaaf8b3e070063365e5b8a19d51aee9  arauca_gv.v
