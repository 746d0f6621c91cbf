/^vrd1_rule\[/s/ to / until /
