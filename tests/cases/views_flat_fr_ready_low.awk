# Flat timing's hold at fr_ready made 0.1 ns lower than the layout gave, twice the read-back's
# tolerance, so that the view reads more optimistic than flat timing there whatever the layout
$1 == "port" && $2 == "fr_ready" && $3 == "min" { $4 = sprintf("%.4f", $4 - 0.1) }
{ print }
