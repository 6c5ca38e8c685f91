# Placed lane with ev_credit moved one M5 track (0.144 um) east
/^    - ev_credit \+ NET/ { moving = 1 }
moving && /(FIXED|PLACED) \(/ { $4 = $4 + 144; moving = 0 }
{ print }
