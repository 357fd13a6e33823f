# the power row of u_ref's macro loses its total
/^u_ref\.u_macro\t/ s/\t[^\t]*$//
