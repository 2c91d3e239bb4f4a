place_macro -macro_name u_tile0 -location {4.32 4.32} -orientation R0
place_macro -macro_name u_tile1 -location {32.4 4.32} -orientation R0
