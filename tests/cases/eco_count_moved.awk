# deliberate bad input: the first 301 placed cells of an ECO's DEF moved one site east
/^COMPONENTS/ { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && moved < 301 && / \+ PLACED \( / {
  for (i = 2; i < NF; i++)
    if ($i == "(" && $(i - 1) == "PLACED") {
      $(i + 1) = $(i + 1) + 54
      moved++
      break
    }
}
{ print }
