# one flop of the credit field loses its scan enable and captures its functional input
/^ SDF[HL]x[0-9]_ASAP7_75t_R \\u_bundler\.crd_field\[7\]/,/\);$/s/\.SE\([^)]*\)/.SE(1'b0)/
