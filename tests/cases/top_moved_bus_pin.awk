# Placed top with pt_in[7] moved 1.28 um north, off the track of u_lane0/pt_in[7]
/^    - pt_in\[7\] \+ NET/ { moving = 1 }
moving && /(FIXED|PLACED) \(/ { $5 = $5 + 1280; moving = 0 }
{ print }
