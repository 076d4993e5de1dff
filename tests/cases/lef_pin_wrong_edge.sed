# q_valid moved from the north edge to the south edge
/^  PIN q_valid$/,/^  END q_valid$/ s/RECT .*/RECT  1200.76 0 1200.9 0.485 ;/
