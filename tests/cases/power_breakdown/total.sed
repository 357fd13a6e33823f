# the power row of u_res0's macro claims 10 mW, with its parts adding up
/^u_res0\.u_macro\t/ s/^\([^\t]*\t[^\t]*\)\t.*$/\1\t0.01\t0.0\t0.0\t0.01/
