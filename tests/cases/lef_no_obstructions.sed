# the abstract without its obstructions
/^  OBS$/,/^  END$/d
