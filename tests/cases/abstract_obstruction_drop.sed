/^  OBS/,/^  END$/{/^ *LAYER TopMetal1 ;/{N;d}}
