# Numbered logic gates (about four in ten cells) turned into their SLVT twins.
s/^\(    - _1[0-9]*_ [A-Za-z0-9]*_ASAP7_75t_\)R /\1SL /
