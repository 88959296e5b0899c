# Bump feed points of the top, written by signoff/bumps.py from the
# top's DEF; run it again when the die or the M9 straps move
[power]
sources.VDD = [["M9", 8.68, 2.236], ["M9", 8.68, 4.236], ["M9", 8.68, 6.236], ["M9", 8.68, 8.236], ["M9", 8.68, 10.236], ["M9", 8.68, 12.236], ["M9", 8.68, 14.236], ["M9", 8.68, 16.236], ["M9", 8.68, 18.236], ["M9", 8.68, 42.236], ["M9", 8.68, 44.236], ["M9", 8.68, 46.236], ["M9", 8.68, 48.236], ["M9", 8.68, 50.236], ["M9", 8.68, 52.236], ["M9", 8.68, 54.236], ["M9", 8.68, 56.236], ["M9", 8.68, 58.236], ["M9", 8.68, 82.236], ["M9", 8.68, 84.236], ["M9", 8.68, 86.236], ["M9", 8.68, 88.236], ["M9", 8.68, 90.236], ["M9", 8.68, 92.236], ["M9", 8.68, 94.236], ["M9", 8.68, 96.236], ["M9", 8.68, 98.236], ["M9", 8.68, 122.236], ["M9", 8.68, 124.236], ["M9", 8.68, 126.236], ["M9", 8.68, 128.236], ["M9", 8.68, 130.236], ["M9", 8.68, 132.236], ["M9", 8.68, 134.236], ["M9", 8.68, 136.236], ["M9", 8.68, 138.236], ["M9", 8.68, 162.236], ["M9", 8.68, 164.236], ["M9", 8.68, 166.236], ["M9", 8.68, 168.236], ["M9", 8.68, 170.236], ["M9", 8.68, 172.236], ["M9", 8.68, 174.236], ["M9", 8.68, 176.236], ["M9", 8.68, 178.236], ["M9", 8.68, 202.236], ["M9", 8.68, 204.236], ["M9", 8.68, 206.236], ["M9", 8.68, 208.236], ["M9", 8.68, 210.236], ["M9", 8.68, 212.236], ["M9", 8.68, 214.236], ["M9", 8.68, 216.236], ["M9", 8.68, 218.236], ["M9", 48.68, 2.236], ["M9", 48.68, 4.236], ["M9", 48.68, 6.236], ["M9", 48.68, 8.236], ["M9", 48.68, 10.236], ["M9", 48.68, 12.236], ["M9", 48.68, 14.236], ["M9", 48.68, 16.236], ["M9", 48.68, 18.236], ["M9", 48.68, 42.236], ["M9", 48.68, 44.236], ["M9", 48.68, 46.236], ["M9", 48.68, 48.236], ["M9", 48.68, 50.236], ["M9", 48.68, 52.236], ["M9", 48.68, 54.236], ["M9", 48.68, 56.236], ["M9", 48.68, 58.236], ["M9", 48.68, 82.236], ["M9", 48.68, 84.236], ["M9", 48.68, 86.236], ["M9", 48.68, 88.236], ["M9", 48.68, 90.236], ["M9", 48.68, 92.236], ["M9", 48.68, 94.236], ["M9", 48.68, 96.236], ["M9", 48.68, 98.236], ["M9", 48.68, 122.236], ["M9", 48.68, 124.236], ["M9", 48.68, 126.236], ["M9", 48.68, 128.236], ["M9", 48.68, 130.236], ["M9", 48.68, 132.236], ["M9", 48.68, 134.236], ["M9", 48.68, 136.236], ["M9", 48.68, 138.236], ["M9", 48.68, 162.236], ["M9", 48.68, 164.236], ["M9", 48.68, 166.236], ["M9", 48.68, 168.236], ["M9", 48.68, 170.236], ["M9", 48.68, 172.236], ["M9", 48.68, 174.236], ["M9", 48.68, 176.236], ["M9", 48.68, 178.236], ["M9", 48.68, 202.236], ["M9", 48.68, 204.236], ["M9", 48.68, 206.236], ["M9", 48.68, 208.236], ["M9", 48.68, 210.236], ["M9", 48.68, 212.236], ["M9", 48.68, 214.236], ["M9", 48.68, 216.236], ["M9", 48.68, 218.236], ["M9", 88.68, 2.236], ["M9", 88.68, 4.236], ["M9", 88.68, 6.236], ["M9", 88.68, 8.236], ["M9", 88.68, 10.236], ["M9", 88.68, 12.236], ["M9", 88.68, 14.236], ["M9", 88.68, 16.236], ["M9", 88.68, 18.236], ["M9", 88.68, 42.236], ["M9", 88.68, 44.236], ["M9", 88.68, 46.236], ["M9", 88.68, 48.236], ["M9", 88.68, 50.236], ["M9", 88.68, 52.236], ["M9", 88.68, 54.236], ["M9", 88.68, 56.236], ["M9", 88.68, 58.236], ["M9", 88.68, 82.236], ["M9", 88.68, 84.236], ["M9", 88.68, 86.236], ["M9", 88.68, 88.236], ["M9", 88.68, 90.236], ["M9", 88.68, 92.236], ["M9", 88.68, 94.236], ["M9", 88.68, 96.236], ["M9", 88.68, 98.236], ["M9", 88.68, 122.236], ["M9", 88.68, 124.236], ["M9", 88.68, 126.236], ["M9", 88.68, 128.236], ["M9", 88.68, 130.236], ["M9", 88.68, 132.236], ["M9", 88.68, 134.236], ["M9", 88.68, 136.236], ["M9", 88.68, 138.236], ["M9", 88.68, 162.236], ["M9", 88.68, 164.236], ["M9", 88.68, 166.236], ["M9", 88.68, 168.236], ["M9", 88.68, 170.236], ["M9", 88.68, 172.236], ["M9", 88.68, 174.236], ["M9", 88.68, 176.236], ["M9", 88.68, 178.236], ["M9", 88.68, 202.236], ["M9", 88.68, 204.236], ["M9", 88.68, 206.236], ["M9", 88.68, 208.236], ["M9", 88.68, 210.236], ["M9", 88.68, 212.236], ["M9", 88.68, 214.236], ["M9", 88.68, 216.236], ["M9", 88.68, 218.236], ["M9", 128.68, 2.236], ["M9", 128.68, 4.236], ["M9", 128.68, 6.236], ["M9", 128.68, 8.236], ["M9", 128.68, 10.236], ["M9", 128.68, 12.236], ["M9", 128.68, 14.236], ["M9", 128.68, 16.236], ["M9", 128.68, 18.236], ["M9", 128.68, 42.236], ["M9", 128.68, 44.236], ["M9", 128.68, 46.236], ["M9", 128.68, 48.236], ["M9", 128.68, 50.236], ["M9", 128.68, 52.236], ["M9", 128.68, 54.236], ["M9", 128.68, 56.236], ["M9", 128.68, 58.236], ["M9", 128.68, 82.236], ["M9", 128.68, 84.236], ["M9", 128.68, 86.236], ["M9", 128.68, 88.236], ["M9", 128.68, 90.236], ["M9", 128.68, 92.236], ["M9", 128.68, 94.236], ["M9", 128.68, 96.236], ["M9", 128.68, 98.236], ["M9", 128.68, 122.236], ["M9", 128.68, 124.236], ["M9", 128.68, 126.236], ["M9", 128.68, 128.236], ["M9", 128.68, 130.236], ["M9", 128.68, 132.236], ["M9", 128.68, 134.236], ["M9", 128.68, 136.236], ["M9", 128.68, 138.236], ["M9", 128.68, 162.236], ["M9", 128.68, 164.236], ["M9", 128.68, 166.236], ["M9", 128.68, 168.236], ["M9", 128.68, 170.236], ["M9", 128.68, 172.236], ["M9", 128.68, 174.236], ["M9", 128.68, 176.236], ["M9", 128.68, 178.236], ["M9", 128.68, 202.236], ["M9", 128.68, 204.236], ["M9", 128.68, 206.236], ["M9", 128.68, 208.236], ["M9", 128.68, 210.236], ["M9", 128.68, 212.236], ["M9", 128.68, 214.236], ["M9", 128.68, 216.236], ["M9", 128.68, 218.236], ["M9", 168.68, 2.236], ["M9", 168.68, 4.236], ["M9", 168.68, 6.236], ["M9", 168.68, 8.236], ["M9", 168.68, 10.236], ["M9", 168.68, 12.236], ["M9", 168.68, 14.236], ["M9", 168.68, 16.236], ["M9", 168.68, 18.236], ["M9", 168.68, 42.236], ["M9", 168.68, 44.236], ["M9", 168.68, 46.236], ["M9", 168.68, 48.236], ["M9", 168.68, 50.236], ["M9", 168.68, 52.236], ["M9", 168.68, 54.236], ["M9", 168.68, 56.236], ["M9", 168.68, 58.236], ["M9", 168.68, 82.236], ["M9", 168.68, 84.236], ["M9", 168.68, 86.236], ["M9", 168.68, 88.236], ["M9", 168.68, 90.236], ["M9", 168.68, 92.236], ["M9", 168.68, 94.236], ["M9", 168.68, 96.236], ["M9", 168.68, 98.236], ["M9", 168.68, 122.236], ["M9", 168.68, 124.236], ["M9", 168.68, 126.236], ["M9", 168.68, 128.236], ["M9", 168.68, 130.236], ["M9", 168.68, 132.236], ["M9", 168.68, 134.236], ["M9", 168.68, 136.236], ["M9", 168.68, 138.236], ["M9", 168.68, 162.236], ["M9", 168.68, 164.236], ["M9", 168.68, 166.236], ["M9", 168.68, 168.236], ["M9", 168.68, 170.236], ["M9", 168.68, 172.236], ["M9", 168.68, 174.236], ["M9", 168.68, 176.236], ["M9", 168.68, 178.236], ["M9", 168.68, 202.236], ["M9", 168.68, 204.236], ["M9", 168.68, 206.236], ["M9", 168.68, 208.236], ["M9", 168.68, 210.236], ["M9", 168.68, 212.236], ["M9", 168.68, 214.236], ["M9", 168.68, 216.236], ["M9", 168.68, 218.236], ["M9", 208.68, 2.236], ["M9", 208.68, 4.236], ["M9", 208.68, 6.236], ["M9", 208.68, 8.236], ["M9", 208.68, 10.236], ["M9", 208.68, 12.236], ["M9", 208.68, 14.236], ["M9", 208.68, 16.236], ["M9", 208.68, 18.236], ["M9", 208.68, 42.236], ["M9", 208.68, 44.236], ["M9", 208.68, 46.236], ["M9", 208.68, 48.236], ["M9", 208.68, 50.236], ["M9", 208.68, 52.236], ["M9", 208.68, 54.236], ["M9", 208.68, 56.236], ["M9", 208.68, 58.236], ["M9", 208.68, 82.236], ["M9", 208.68, 84.236], ["M9", 208.68, 86.236], ["M9", 208.68, 88.236], ["M9", 208.68, 90.236], ["M9", 208.68, 92.236], ["M9", 208.68, 94.236], ["M9", 208.68, 96.236], ["M9", 208.68, 98.236], ["M9", 208.68, 122.236], ["M9", 208.68, 124.236], ["M9", 208.68, 126.236], ["M9", 208.68, 128.236], ["M9", 208.68, 130.236], ["M9", 208.68, 132.236], ["M9", 208.68, 134.236], ["M9", 208.68, 136.236], ["M9", 208.68, 138.236], ["M9", 208.68, 162.236], ["M9", 208.68, 164.236], ["M9", 208.68, 166.236], ["M9", 208.68, 168.236], ["M9", 208.68, 170.236], ["M9", 208.68, 172.236], ["M9", 208.68, 174.236], ["M9", 208.68, 176.236], ["M9", 208.68, 178.236], ["M9", 208.68, 202.236], ["M9", 208.68, 204.236], ["M9", 208.68, 206.236], ["M9", 208.68, 208.236], ["M9", 208.68, 210.236], ["M9", 208.68, 212.236], ["M9", 208.68, 214.236], ["M9", 208.68, 216.236], ["M9", 208.68, 218.236], ["M9", 248.68, 2.236], ["M9", 248.68, 4.236], ["M9", 248.68, 6.236], ["M9", 248.68, 8.236], ["M9", 248.68, 10.236], ["M9", 248.68, 12.236], ["M9", 248.68, 14.236], ["M9", 248.68, 16.236], ["M9", 248.68, 18.236], ["M9", 248.68, 42.236], ["M9", 248.68, 44.236], ["M9", 248.68, 46.236], ["M9", 248.68, 48.236], ["M9", 248.68, 50.236], ["M9", 248.68, 52.236], ["M9", 248.68, 54.236], ["M9", 248.68, 56.236], ["M9", 248.68, 58.236], ["M9", 248.68, 82.236], ["M9", 248.68, 84.236], ["M9", 248.68, 86.236], ["M9", 248.68, 88.236], ["M9", 248.68, 90.236], ["M9", 248.68, 92.236], ["M9", 248.68, 94.236], ["M9", 248.68, 96.236], ["M9", 248.68, 98.236], ["M9", 248.68, 122.236], ["M9", 248.68, 124.236], ["M9", 248.68, 126.236], ["M9", 248.68, 128.236], ["M9", 248.68, 130.236], ["M9", 248.68, 132.236], ["M9", 248.68, 134.236], ["M9", 248.68, 136.236], ["M9", 248.68, 138.236], ["M9", 248.68, 162.236], ["M9", 248.68, 164.236], ["M9", 248.68, 166.236], ["M9", 248.68, 168.236], ["M9", 248.68, 170.236], ["M9", 248.68, 172.236], ["M9", 248.68, 174.236], ["M9", 248.68, 176.236], ["M9", 248.68, 178.236], ["M9", 248.68, 202.236], ["M9", 248.68, 204.236], ["M9", 248.68, 206.236], ["M9", 248.68, 208.236], ["M9", 248.68, 210.236], ["M9", 248.68, 212.236], ["M9", 248.68, 214.236], ["M9", 248.68, 216.236], ["M9", 248.68, 218.236], ["M9", 288.68, 2.236], ["M9", 288.68, 4.236], ["M9", 288.68, 6.236], ["M9", 288.68, 8.236], ["M9", 288.68, 10.236], ["M9", 288.68, 12.236], ["M9", 288.68, 14.236], ["M9", 288.68, 16.236], ["M9", 288.68, 18.236], ["M9", 288.68, 42.236], ["M9", 288.68, 44.236], ["M9", 288.68, 46.236], ["M9", 288.68, 48.236], ["M9", 288.68, 50.236], ["M9", 288.68, 52.236], ["M9", 288.68, 54.236], ["M9", 288.68, 56.236], ["M9", 288.68, 58.236], ["M9", 288.68, 82.236], ["M9", 288.68, 84.236], ["M9", 288.68, 86.236], ["M9", 288.68, 88.236], ["M9", 288.68, 90.236], ["M9", 288.68, 92.236], ["M9", 288.68, 94.236], ["M9", 288.68, 96.236], ["M9", 288.68, 98.236], ["M9", 288.68, 122.236], ["M9", 288.68, 124.236], ["M9", 288.68, 126.236], ["M9", 288.68, 128.236], ["M9", 288.68, 130.236], ["M9", 288.68, 132.236], ["M9", 288.68, 134.236], ["M9", 288.68, 136.236], ["M9", 288.68, 138.236], ["M9", 288.68, 162.236], ["M9", 288.68, 164.236], ["M9", 288.68, 166.236], ["M9", 288.68, 168.236], ["M9", 288.68, 170.236], ["M9", 288.68, 172.236], ["M9", 288.68, 174.236], ["M9", 288.68, 176.236], ["M9", 288.68, 178.236], ["M9", 288.68, 202.236], ["M9", 288.68, 204.236], ["M9", 288.68, 206.236], ["M9", 288.68, 208.236], ["M9", 288.68, 210.236], ["M9", 288.68, 212.236], ["M9", 288.68, 214.236], ["M9", 288.68, 216.236], ["M9", 288.68, 218.236], ["M9", 328.68, 2.236], ["M9", 328.68, 4.236], ["M9", 328.68, 6.236], ["M9", 328.68, 8.236], ["M9", 328.68, 10.236], ["M9", 328.68, 12.236], ["M9", 328.68, 14.236], ["M9", 328.68, 16.236], ["M9", 328.68, 18.236], ["M9", 328.68, 42.236], ["M9", 328.68, 44.236], ["M9", 328.68, 46.236], ["M9", 328.68, 48.236], ["M9", 328.68, 50.236], ["M9", 328.68, 52.236], ["M9", 328.68, 54.236], ["M9", 328.68, 56.236], ["M9", 328.68, 58.236], ["M9", 328.68, 82.236], ["M9", 328.68, 84.236], ["M9", 328.68, 86.236], ["M9", 328.68, 88.236], ["M9", 328.68, 90.236], ["M9", 328.68, 92.236], ["M9", 328.68, 94.236], ["M9", 328.68, 96.236], ["M9", 328.68, 98.236], ["M9", 328.68, 122.236], ["M9", 328.68, 124.236], ["M9", 328.68, 126.236], ["M9", 328.68, 128.236], ["M9", 328.68, 130.236], ["M9", 328.68, 132.236], ["M9", 328.68, 134.236], ["M9", 328.68, 136.236], ["M9", 328.68, 138.236], ["M9", 328.68, 162.236], ["M9", 328.68, 164.236], ["M9", 328.68, 166.236], ["M9", 328.68, 168.236], ["M9", 328.68, 170.236], ["M9", 328.68, 172.236], ["M9", 328.68, 174.236], ["M9", 328.68, 176.236], ["M9", 328.68, 178.236], ["M9", 328.68, 202.236], ["M9", 328.68, 204.236], ["M9", 328.68, 206.236], ["M9", 328.68, 208.236], ["M9", 328.68, 210.236], ["M9", 328.68, 212.236], ["M9", 328.68, 214.236], ["M9", 328.68, 216.236], ["M9", 328.68, 218.236], ["M9", 368.68, 2.236], ["M9", 368.68, 4.236], ["M9", 368.68, 6.236], ["M9", 368.68, 8.236], ["M9", 368.68, 10.236], ["M9", 368.68, 12.236], ["M9", 368.68, 14.236], ["M9", 368.68, 16.236], ["M9", 368.68, 18.236], ["M9", 368.68, 42.236], ["M9", 368.68, 44.236], ["M9", 368.68, 46.236], ["M9", 368.68, 48.236], ["M9", 368.68, 50.236], ["M9", 368.68, 52.236], ["M9", 368.68, 54.236], ["M9", 368.68, 56.236], ["M9", 368.68, 58.236], ["M9", 368.68, 82.236], ["M9", 368.68, 84.236], ["M9", 368.68, 86.236], ["M9", 368.68, 88.236], ["M9", 368.68, 90.236], ["M9", 368.68, 92.236], ["M9", 368.68, 94.236], ["M9", 368.68, 96.236], ["M9", 368.68, 98.236], ["M9", 368.68, 122.236], ["M9", 368.68, 124.236], ["M9", 368.68, 126.236], ["M9", 368.68, 128.236], ["M9", 368.68, 130.236], ["M9", 368.68, 132.236], ["M9", 368.68, 134.236], ["M9", 368.68, 136.236], ["M9", 368.68, 138.236], ["M9", 368.68, 162.236], ["M9", 368.68, 164.236], ["M9", 368.68, 166.236], ["M9", 368.68, 168.236], ["M9", 368.68, 170.236], ["M9", 368.68, 172.236], ["M9", 368.68, 174.236], ["M9", 368.68, 176.236], ["M9", 368.68, 178.236], ["M9", 368.68, 202.236], ["M9", 368.68, 204.236], ["M9", 368.68, 206.236], ["M9", 368.68, 208.236], ["M9", 368.68, 210.236], ["M9", 368.68, 212.236], ["M9", 368.68, 214.236], ["M9", 368.68, 216.236], ["M9", 368.68, 218.236], ["M9", 408.68, 2.236], ["M9", 408.68, 4.236], ["M9", 408.68, 6.236], ["M9", 408.68, 8.236], ["M9", 408.68, 10.236], ["M9", 408.68, 12.236], ["M9", 408.68, 14.236], ["M9", 408.68, 16.236], ["M9", 408.68, 18.236], ["M9", 408.68, 42.236], ["M9", 408.68, 44.236], ["M9", 408.68, 46.236], ["M9", 408.68, 48.236], ["M9", 408.68, 50.236], ["M9", 408.68, 52.236], ["M9", 408.68, 54.236], ["M9", 408.68, 56.236], ["M9", 408.68, 58.236], ["M9", 408.68, 82.236], ["M9", 408.68, 84.236], ["M9", 408.68, 86.236], ["M9", 408.68, 88.236], ["M9", 408.68, 90.236], ["M9", 408.68, 92.236], ["M9", 408.68, 94.236], ["M9", 408.68, 96.236], ["M9", 408.68, 98.236], ["M9", 408.68, 122.236], ["M9", 408.68, 124.236], ["M9", 408.68, 126.236], ["M9", 408.68, 128.236], ["M9", 408.68, 130.236], ["M9", 408.68, 132.236], ["M9", 408.68, 134.236], ["M9", 408.68, 136.236], ["M9", 408.68, 138.236], ["M9", 408.68, 162.236], ["M9", 408.68, 164.236], ["M9", 408.68, 166.236], ["M9", 408.68, 168.236], ["M9", 408.68, 170.236], ["M9", 408.68, 172.236], ["M9", 408.68, 174.236], ["M9", 408.68, 176.236], ["M9", 408.68, 178.236], ["M9", 408.68, 202.236], ["M9", 408.68, 204.236], ["M9", 408.68, 206.236], ["M9", 408.68, 208.236], ["M9", 408.68, 210.236], ["M9", 408.68, 212.236], ["M9", 408.68, 214.236], ["M9", 408.68, 216.236], ["M9", 408.68, 218.236], ["M9", 448.68, 2.236], ["M9", 448.68, 4.236], ["M9", 448.68, 6.236], ["M9", 448.68, 8.236], ["M9", 448.68, 10.236], ["M9", 448.68, 12.236], ["M9", 448.68, 14.236], ["M9", 448.68, 16.236], ["M9", 448.68, 18.236], ["M9", 448.68, 42.236], ["M9", 448.68, 44.236], ["M9", 448.68, 46.236], ["M9", 448.68, 48.236], ["M9", 448.68, 50.236], ["M9", 448.68, 52.236], ["M9", 448.68, 54.236], ["M9", 448.68, 56.236], ["M9", 448.68, 58.236], ["M9", 448.68, 82.236], ["M9", 448.68, 84.236], ["M9", 448.68, 86.236], ["M9", 448.68, 88.236], ["M9", 448.68, 90.236], ["M9", 448.68, 92.236], ["M9", 448.68, 94.236], ["M9", 448.68, 96.236], ["M9", 448.68, 98.236], ["M9", 448.68, 122.236], ["M9", 448.68, 124.236], ["M9", 448.68, 126.236], ["M9", 448.68, 128.236], ["M9", 448.68, 130.236], ["M9", 448.68, 132.236], ["M9", 448.68, 134.236], ["M9", 448.68, 136.236], ["M9", 448.68, 138.236], ["M9", 448.68, 162.236], ["M9", 448.68, 164.236], ["M9", 448.68, 166.236], ["M9", 448.68, 168.236], ["M9", 448.68, 170.236], ["M9", 448.68, 172.236], ["M9", 448.68, 174.236], ["M9", 448.68, 176.236], ["M9", 448.68, 178.236], ["M9", 448.68, 202.236], ["M9", 448.68, 204.236], ["M9", 448.68, 206.236], ["M9", 448.68, 208.236], ["M9", 448.68, 210.236], ["M9", 448.68, 212.236], ["M9", 448.68, 214.236], ["M9", 448.68, 216.236], ["M9", 448.68, 218.236], ["M9", 488.68, 2.236], ["M9", 488.68, 4.236], ["M9", 488.68, 6.236], ["M9", 488.68, 8.236], ["M9", 488.68, 10.236], ["M9", 488.68, 12.236], ["M9", 488.68, 14.236], ["M9", 488.68, 16.236], ["M9", 488.68, 18.236], ["M9", 488.68, 42.236], ["M9", 488.68, 44.236], ["M9", 488.68, 46.236], ["M9", 488.68, 48.236], ["M9", 488.68, 50.236], ["M9", 488.68, 52.236], ["M9", 488.68, 54.236], ["M9", 488.68, 56.236], ["M9", 488.68, 58.236], ["M9", 488.68, 82.236], ["M9", 488.68, 84.236], ["M9", 488.68, 86.236], ["M9", 488.68, 88.236], ["M9", 488.68, 90.236], ["M9", 488.68, 92.236], ["M9", 488.68, 94.236], ["M9", 488.68, 96.236], ["M9", 488.68, 98.236], ["M9", 488.68, 122.236], ["M9", 488.68, 124.236], ["M9", 488.68, 126.236], ["M9", 488.68, 128.236], ["M9", 488.68, 130.236], ["M9", 488.68, 132.236], ["M9", 488.68, 134.236], ["M9", 488.68, 136.236], ["M9", 488.68, 138.236], ["M9", 488.68, 162.236], ["M9", 488.68, 164.236], ["M9", 488.68, 166.236], ["M9", 488.68, 168.236], ["M9", 488.68, 170.236], ["M9", 488.68, 172.236], ["M9", 488.68, 174.236], ["M9", 488.68, 176.236], ["M9", 488.68, 178.236], ["M9", 488.68, 202.236], ["M9", 488.68, 204.236], ["M9", 488.68, 206.236], ["M9", 488.68, 208.236], ["M9", 488.68, 210.236], ["M9", 488.68, 212.236], ["M9", 488.68, 214.236], ["M9", 488.68, 216.236], ["M9", 488.68, 218.236], ["M9", 528.68, 2.236], ["M9", 528.68, 4.236], ["M9", 528.68, 6.236], ["M9", 528.68, 8.236], ["M9", 528.68, 10.236], ["M9", 528.68, 12.236], ["M9", 528.68, 14.236], ["M9", 528.68, 16.236], ["M9", 528.68, 18.236], ["M9", 528.68, 42.236], ["M9", 528.68, 44.236], ["M9", 528.68, 46.236], ["M9", 528.68, 48.236], ["M9", 528.68, 50.236], ["M9", 528.68, 52.236], ["M9", 528.68, 54.236], ["M9", 528.68, 56.236], ["M9", 528.68, 58.236], ["M9", 528.68, 82.236], ["M9", 528.68, 84.236], ["M9", 528.68, 86.236], ["M9", 528.68, 88.236], ["M9", 528.68, 90.236], ["M9", 528.68, 92.236], ["M9", 528.68, 94.236], ["M9", 528.68, 96.236], ["M9", 528.68, 98.236], ["M9", 528.68, 122.236], ["M9", 528.68, 124.236], ["M9", 528.68, 126.236], ["M9", 528.68, 128.236], ["M9", 528.68, 130.236], ["M9", 528.68, 132.236], ["M9", 528.68, 134.236], ["M9", 528.68, 136.236], ["M9", 528.68, 138.236], ["M9", 528.68, 162.236], ["M9", 528.68, 164.236], ["M9", 528.68, 166.236], ["M9", 528.68, 168.236], ["M9", 528.68, 170.236], ["M9", 528.68, 172.236], ["M9", 528.68, 174.236], ["M9", 528.68, 176.236], ["M9", 528.68, 178.236], ["M9", 528.68, 202.236], ["M9", 528.68, 204.236], ["M9", 528.68, 206.236], ["M9", 528.68, 208.236], ["M9", 528.68, 210.236], ["M9", 528.68, 212.236], ["M9", 528.68, 214.236], ["M9", 528.68, 216.236], ["M9", 528.68, 218.236], ["M9", 568.68, 2.236], ["M9", 568.68, 4.236], ["M9", 568.68, 6.236], ["M9", 568.68, 8.236], ["M9", 568.68, 10.236], ["M9", 568.68, 12.236], ["M9", 568.68, 14.236], ["M9", 568.68, 16.236], ["M9", 568.68, 18.236], ["M9", 568.68, 42.236], ["M9", 568.68, 44.236], ["M9", 568.68, 46.236], ["M9", 568.68, 48.236], ["M9", 568.68, 50.236], ["M9", 568.68, 52.236], ["M9", 568.68, 54.236], ["M9", 568.68, 56.236], ["M9", 568.68, 58.236], ["M9", 568.68, 82.236], ["M9", 568.68, 84.236], ["M9", 568.68, 86.236], ["M9", 568.68, 88.236], ["M9", 568.68, 90.236], ["M9", 568.68, 92.236], ["M9", 568.68, 94.236], ["M9", 568.68, 96.236], ["M9", 568.68, 98.236], ["M9", 568.68, 122.236], ["M9", 568.68, 124.236], ["M9", 568.68, 126.236], ["M9", 568.68, 128.236], ["M9", 568.68, 130.236], ["M9", 568.68, 132.236], ["M9", 568.68, 134.236], ["M9", 568.68, 136.236], ["M9", 568.68, 138.236], ["M9", 568.68, 162.236], ["M9", 568.68, 164.236], ["M9", 568.68, 166.236], ["M9", 568.68, 168.236], ["M9", 568.68, 170.236], ["M9", 568.68, 172.236], ["M9", 568.68, 174.236], ["M9", 568.68, 176.236], ["M9", 568.68, 178.236], ["M9", 568.68, 202.236], ["M9", 568.68, 204.236], ["M9", 568.68, 206.236], ["M9", 568.68, 208.236], ["M9", 568.68, 210.236], ["M9", 568.68, 212.236], ["M9", 568.68, 214.236], ["M9", 568.68, 216.236], ["M9", 568.68, 218.236]]
sources.VSS = [["M9", 26.08, 22.716], ["M9", 26.08, 24.716], ["M9", 26.08, 26.716], ["M9", 26.08, 28.716], ["M9", 26.08, 30.716], ["M9", 26.08, 32.716], ["M9", 26.08, 34.716], ["M9", 26.08, 36.716], ["M9", 26.08, 38.716], ["M9", 26.08, 62.716], ["M9", 26.08, 64.716], ["M9", 26.08, 66.716], ["M9", 26.08, 68.716], ["M9", 26.08, 70.716], ["M9", 26.08, 72.716], ["M9", 26.08, 74.716], ["M9", 26.08, 76.716], ["M9", 26.08, 78.716], ["M9", 26.08, 102.716], ["M9", 26.08, 104.716], ["M9", 26.08, 106.716], ["M9", 26.08, 108.716], ["M9", 26.08, 110.716], ["M9", 26.08, 112.716], ["M9", 26.08, 114.716], ["M9", 26.08, 116.716], ["M9", 26.08, 118.716], ["M9", 26.08, 142.716], ["M9", 26.08, 144.716], ["M9", 26.08, 146.716], ["M9", 26.08, 148.716], ["M9", 26.08, 150.716], ["M9", 26.08, 152.716], ["M9", 26.08, 154.716], ["M9", 26.08, 156.716], ["M9", 26.08, 158.716], ["M9", 26.08, 182.716], ["M9", 26.08, 184.716], ["M9", 26.08, 186.716], ["M9", 26.08, 188.716], ["M9", 26.08, 190.716], ["M9", 26.08, 192.716], ["M9", 26.08, 194.716], ["M9", 26.08, 196.716], ["M9", 26.08, 198.716], ["M9", 66.08, 22.716], ["M9", 66.08, 24.716], ["M9", 66.08, 26.716], ["M9", 66.08, 28.716], ["M9", 66.08, 30.716], ["M9", 66.08, 32.716], ["M9", 66.08, 34.716], ["M9", 66.08, 36.716], ["M9", 66.08, 38.716], ["M9", 66.08, 62.716], ["M9", 66.08, 64.716], ["M9", 66.08, 66.716], ["M9", 66.08, 68.716], ["M9", 66.08, 70.716], ["M9", 66.08, 72.716], ["M9", 66.08, 74.716], ["M9", 66.08, 76.716], ["M9", 66.08, 78.716], ["M9", 66.08, 102.716], ["M9", 66.08, 104.716], ["M9", 66.08, 106.716], ["M9", 66.08, 108.716], ["M9", 66.08, 110.716], ["M9", 66.08, 112.716], ["M9", 66.08, 114.716], ["M9", 66.08, 116.716], ["M9", 66.08, 118.716], ["M9", 66.08, 142.716], ["M9", 66.08, 144.716], ["M9", 66.08, 146.716], ["M9", 66.08, 148.716], ["M9", 66.08, 150.716], ["M9", 66.08, 152.716], ["M9", 66.08, 154.716], ["M9", 66.08, 156.716], ["M9", 66.08, 158.716], ["M9", 66.08, 182.716], ["M9", 66.08, 184.716], ["M9", 66.08, 186.716], ["M9", 66.08, 188.716], ["M9", 66.08, 190.716], ["M9", 66.08, 192.716], ["M9", 66.08, 194.716], ["M9", 66.08, 196.716], ["M9", 66.08, 198.716], ["M9", 106.08, 22.716], ["M9", 106.08, 24.716], ["M9", 106.08, 26.716], ["M9", 106.08, 28.716], ["M9", 106.08, 30.716], ["M9", 106.08, 32.716], ["M9", 106.08, 34.716], ["M9", 106.08, 36.716], ["M9", 106.08, 38.716], ["M9", 106.08, 62.716], ["M9", 106.08, 64.716], ["M9", 106.08, 66.716], ["M9", 106.08, 68.716], ["M9", 106.08, 70.716], ["M9", 106.08, 72.716], ["M9", 106.08, 74.716], ["M9", 106.08, 76.716], ["M9", 106.08, 78.716], ["M9", 106.08, 102.716], ["M9", 106.08, 104.716], ["M9", 106.08, 106.716], ["M9", 106.08, 108.716], ["M9", 106.08, 110.716], ["M9", 106.08, 112.716], ["M9", 106.08, 114.716], ["M9", 106.08, 116.716], ["M9", 106.08, 118.716], ["M9", 106.08, 142.716], ["M9", 106.08, 144.716], ["M9", 106.08, 146.716], ["M9", 106.08, 148.716], ["M9", 106.08, 150.716], ["M9", 106.08, 152.716], ["M9", 106.08, 154.716], ["M9", 106.08, 156.716], ["M9", 106.08, 158.716], ["M9", 106.08, 182.716], ["M9", 106.08, 184.716], ["M9", 106.08, 186.716], ["M9", 106.08, 188.716], ["M9", 106.08, 190.716], ["M9", 106.08, 192.716], ["M9", 106.08, 194.716], ["M9", 106.08, 196.716], ["M9", 106.08, 198.716], ["M9", 146.08, 22.716], ["M9", 146.08, 24.716], ["M9", 146.08, 26.716], ["M9", 146.08, 28.716], ["M9", 146.08, 30.716], ["M9", 146.08, 32.716], ["M9", 146.08, 34.716], ["M9", 146.08, 36.716], ["M9", 146.08, 38.716], ["M9", 146.08, 62.716], ["M9", 146.08, 64.716], ["M9", 146.08, 66.716], ["M9", 146.08, 68.716], ["M9", 146.08, 70.716], ["M9", 146.08, 72.716], ["M9", 146.08, 74.716], ["M9", 146.08, 76.716], ["M9", 146.08, 78.716], ["M9", 146.08, 102.716], ["M9", 146.08, 104.716], ["M9", 146.08, 106.716], ["M9", 146.08, 108.716], ["M9", 146.08, 110.716], ["M9", 146.08, 112.716], ["M9", 146.08, 114.716], ["M9", 146.08, 116.716], ["M9", 146.08, 118.716], ["M9", 146.08, 142.716], ["M9", 146.08, 144.716], ["M9", 146.08, 146.716], ["M9", 146.08, 148.716], ["M9", 146.08, 150.716], ["M9", 146.08, 152.716], ["M9", 146.08, 154.716], ["M9", 146.08, 156.716], ["M9", 146.08, 158.716], ["M9", 146.08, 182.716], ["M9", 146.08, 184.716], ["M9", 146.08, 186.716], ["M9", 146.08, 188.716], ["M9", 146.08, 190.716], ["M9", 146.08, 192.716], ["M9", 146.08, 194.716], ["M9", 146.08, 196.716], ["M9", 146.08, 198.716], ["M9", 186.08, 22.716], ["M9", 186.08, 24.716], ["M9", 186.08, 26.716], ["M9", 186.08, 28.716], ["M9", 186.08, 30.716], ["M9", 186.08, 32.716], ["M9", 186.08, 34.716], ["M9", 186.08, 36.716], ["M9", 186.08, 38.716], ["M9", 186.08, 62.716], ["M9", 186.08, 64.716], ["M9", 186.08, 66.716], ["M9", 186.08, 68.716], ["M9", 186.08, 70.716], ["M9", 186.08, 72.716], ["M9", 186.08, 74.716], ["M9", 186.08, 76.716], ["M9", 186.08, 78.716], ["M9", 186.08, 102.716], ["M9", 186.08, 104.716], ["M9", 186.08, 106.716], ["M9", 186.08, 108.716], ["M9", 186.08, 110.716], ["M9", 186.08, 112.716], ["M9", 186.08, 114.716], ["M9", 186.08, 116.716], ["M9", 186.08, 118.716], ["M9", 186.08, 142.716], ["M9", 186.08, 144.716], ["M9", 186.08, 146.716], ["M9", 186.08, 148.716], ["M9", 186.08, 150.716], ["M9", 186.08, 152.716], ["M9", 186.08, 154.716], ["M9", 186.08, 156.716], ["M9", 186.08, 158.716], ["M9", 186.08, 182.716], ["M9", 186.08, 184.716], ["M9", 186.08, 186.716], ["M9", 186.08, 188.716], ["M9", 186.08, 190.716], ["M9", 186.08, 192.716], ["M9", 186.08, 194.716], ["M9", 186.08, 196.716], ["M9", 186.08, 198.716], ["M9", 226.08, 22.716], ["M9", 226.08, 24.716], ["M9", 226.08, 26.716], ["M9", 226.08, 28.716], ["M9", 226.08, 30.716], ["M9", 226.08, 32.716], ["M9", 226.08, 34.716], ["M9", 226.08, 36.716], ["M9", 226.08, 38.716], ["M9", 226.08, 62.716], ["M9", 226.08, 64.716], ["M9", 226.08, 66.716], ["M9", 226.08, 68.716], ["M9", 226.08, 70.716], ["M9", 226.08, 72.716], ["M9", 226.08, 74.716], ["M9", 226.08, 76.716], ["M9", 226.08, 78.716], ["M9", 226.08, 102.716], ["M9", 226.08, 104.716], ["M9", 226.08, 106.716], ["M9", 226.08, 108.716], ["M9", 226.08, 110.716], ["M9", 226.08, 112.716], ["M9", 226.08, 114.716], ["M9", 226.08, 116.716], ["M9", 226.08, 118.716], ["M9", 226.08, 142.716], ["M9", 226.08, 144.716], ["M9", 226.08, 146.716], ["M9", 226.08, 148.716], ["M9", 226.08, 150.716], ["M9", 226.08, 152.716], ["M9", 226.08, 154.716], ["M9", 226.08, 156.716], ["M9", 226.08, 158.716], ["M9", 226.08, 182.716], ["M9", 226.08, 184.716], ["M9", 226.08, 186.716], ["M9", 226.08, 188.716], ["M9", 226.08, 190.716], ["M9", 226.08, 192.716], ["M9", 226.08, 194.716], ["M9", 226.08, 196.716], ["M9", 226.08, 198.716], ["M9", 266.08, 22.716], ["M9", 266.08, 24.716], ["M9", 266.08, 26.716], ["M9", 266.08, 28.716], ["M9", 266.08, 30.716], ["M9", 266.08, 32.716], ["M9", 266.08, 34.716], ["M9", 266.08, 36.716], ["M9", 266.08, 38.716], ["M9", 266.08, 62.716], ["M9", 266.08, 64.716], ["M9", 266.08, 66.716], ["M9", 266.08, 68.716], ["M9", 266.08, 70.716], ["M9", 266.08, 72.716], ["M9", 266.08, 74.716], ["M9", 266.08, 76.716], ["M9", 266.08, 78.716], ["M9", 266.08, 102.716], ["M9", 266.08, 104.716], ["M9", 266.08, 106.716], ["M9", 266.08, 108.716], ["M9", 266.08, 110.716], ["M9", 266.08, 112.716], ["M9", 266.08, 114.716], ["M9", 266.08, 116.716], ["M9", 266.08, 118.716], ["M9", 266.08, 142.716], ["M9", 266.08, 144.716], ["M9", 266.08, 146.716], ["M9", 266.08, 148.716], ["M9", 266.08, 150.716], ["M9", 266.08, 152.716], ["M9", 266.08, 154.716], ["M9", 266.08, 156.716], ["M9", 266.08, 158.716], ["M9", 266.08, 182.716], ["M9", 266.08, 184.716], ["M9", 266.08, 186.716], ["M9", 266.08, 188.716], ["M9", 266.08, 190.716], ["M9", 266.08, 192.716], ["M9", 266.08, 194.716], ["M9", 266.08, 196.716], ["M9", 266.08, 198.716], ["M9", 306.08, 22.716], ["M9", 306.08, 24.716], ["M9", 306.08, 26.716], ["M9", 306.08, 28.716], ["M9", 306.08, 30.716], ["M9", 306.08, 32.716], ["M9", 306.08, 34.716], ["M9", 306.08, 36.716], ["M9", 306.08, 38.716], ["M9", 306.08, 62.716], ["M9", 306.08, 64.716], ["M9", 306.08, 66.716], ["M9", 306.08, 68.716], ["M9", 306.08, 70.716], ["M9", 306.08, 72.716], ["M9", 306.08, 74.716], ["M9", 306.08, 76.716], ["M9", 306.08, 78.716], ["M9", 306.08, 102.716], ["M9", 306.08, 104.716], ["M9", 306.08, 106.716], ["M9", 306.08, 108.716], ["M9", 306.08, 110.716], ["M9", 306.08, 112.716], ["M9", 306.08, 114.716], ["M9", 306.08, 116.716], ["M9", 306.08, 118.716], ["M9", 306.08, 142.716], ["M9", 306.08, 144.716], ["M9", 306.08, 146.716], ["M9", 306.08, 148.716], ["M9", 306.08, 150.716], ["M9", 306.08, 152.716], ["M9", 306.08, 154.716], ["M9", 306.08, 156.716], ["M9", 306.08, 158.716], ["M9", 306.08, 182.716], ["M9", 306.08, 184.716], ["M9", 306.08, 186.716], ["M9", 306.08, 188.716], ["M9", 306.08, 190.716], ["M9", 306.08, 192.716], ["M9", 306.08, 194.716], ["M9", 306.08, 196.716], ["M9", 306.08, 198.716], ["M9", 346.08, 22.716], ["M9", 346.08, 24.716], ["M9", 346.08, 26.716], ["M9", 346.08, 28.716], ["M9", 346.08, 30.716], ["M9", 346.08, 32.716], ["M9", 346.08, 34.716], ["M9", 346.08, 36.716], ["M9", 346.08, 38.716], ["M9", 346.08, 62.716], ["M9", 346.08, 64.716], ["M9", 346.08, 66.716], ["M9", 346.08, 68.716], ["M9", 346.08, 70.716], ["M9", 346.08, 72.716], ["M9", 346.08, 74.716], ["M9", 346.08, 76.716], ["M9", 346.08, 78.716], ["M9", 346.08, 102.716], ["M9", 346.08, 104.716], ["M9", 346.08, 106.716], ["M9", 346.08, 108.716], ["M9", 346.08, 110.716], ["M9", 346.08, 112.716], ["M9", 346.08, 114.716], ["M9", 346.08, 116.716], ["M9", 346.08, 118.716], ["M9", 346.08, 142.716], ["M9", 346.08, 144.716], ["M9", 346.08, 146.716], ["M9", 346.08, 148.716], ["M9", 346.08, 150.716], ["M9", 346.08, 152.716], ["M9", 346.08, 154.716], ["M9", 346.08, 156.716], ["M9", 346.08, 158.716], ["M9", 346.08, 182.716], ["M9", 346.08, 184.716], ["M9", 346.08, 186.716], ["M9", 346.08, 188.716], ["M9", 346.08, 190.716], ["M9", 346.08, 192.716], ["M9", 346.08, 194.716], ["M9", 346.08, 196.716], ["M9", 346.08, 198.716], ["M9", 386.08, 22.716], ["M9", 386.08, 24.716], ["M9", 386.08, 26.716], ["M9", 386.08, 28.716], ["M9", 386.08, 30.716], ["M9", 386.08, 32.716], ["M9", 386.08, 34.716], ["M9", 386.08, 36.716], ["M9", 386.08, 38.716], ["M9", 386.08, 62.716], ["M9", 386.08, 64.716], ["M9", 386.08, 66.716], ["M9", 386.08, 68.716], ["M9", 386.08, 70.716], ["M9", 386.08, 72.716], ["M9", 386.08, 74.716], ["M9", 386.08, 76.716], ["M9", 386.08, 78.716], ["M9", 386.08, 102.716], ["M9", 386.08, 104.716], ["M9", 386.08, 106.716], ["M9", 386.08, 108.716], ["M9", 386.08, 110.716], ["M9", 386.08, 112.716], ["M9", 386.08, 114.716], ["M9", 386.08, 116.716], ["M9", 386.08, 118.716], ["M9", 386.08, 142.716], ["M9", 386.08, 144.716], ["M9", 386.08, 146.716], ["M9", 386.08, 148.716], ["M9", 386.08, 150.716], ["M9", 386.08, 152.716], ["M9", 386.08, 154.716], ["M9", 386.08, 156.716], ["M9", 386.08, 158.716], ["M9", 386.08, 182.716], ["M9", 386.08, 184.716], ["M9", 386.08, 186.716], ["M9", 386.08, 188.716], ["M9", 386.08, 190.716], ["M9", 386.08, 192.716], ["M9", 386.08, 194.716], ["M9", 386.08, 196.716], ["M9", 386.08, 198.716], ["M9", 426.08, 22.716], ["M9", 426.08, 24.716], ["M9", 426.08, 26.716], ["M9", 426.08, 28.716], ["M9", 426.08, 30.716], ["M9", 426.08, 32.716], ["M9", 426.08, 34.716], ["M9", 426.08, 36.716], ["M9", 426.08, 38.716], ["M9", 426.08, 62.716], ["M9", 426.08, 64.716], ["M9", 426.08, 66.716], ["M9", 426.08, 68.716], ["M9", 426.08, 70.716], ["M9", 426.08, 72.716], ["M9", 426.08, 74.716], ["M9", 426.08, 76.716], ["M9", 426.08, 78.716], ["M9", 426.08, 102.716], ["M9", 426.08, 104.716], ["M9", 426.08, 106.716], ["M9", 426.08, 108.716], ["M9", 426.08, 110.716], ["M9", 426.08, 112.716], ["M9", 426.08, 114.716], ["M9", 426.08, 116.716], ["M9", 426.08, 118.716], ["M9", 426.08, 142.716], ["M9", 426.08, 144.716], ["M9", 426.08, 146.716], ["M9", 426.08, 148.716], ["M9", 426.08, 150.716], ["M9", 426.08, 152.716], ["M9", 426.08, 154.716], ["M9", 426.08, 156.716], ["M9", 426.08, 158.716], ["M9", 426.08, 182.716], ["M9", 426.08, 184.716], ["M9", 426.08, 186.716], ["M9", 426.08, 188.716], ["M9", 426.08, 190.716], ["M9", 426.08, 192.716], ["M9", 426.08, 194.716], ["M9", 426.08, 196.716], ["M9", 426.08, 198.716], ["M9", 466.08, 22.716], ["M9", 466.08, 24.716], ["M9", 466.08, 26.716], ["M9", 466.08, 28.716], ["M9", 466.08, 30.716], ["M9", 466.08, 32.716], ["M9", 466.08, 34.716], ["M9", 466.08, 36.716], ["M9", 466.08, 38.716], ["M9", 466.08, 62.716], ["M9", 466.08, 64.716], ["M9", 466.08, 66.716], ["M9", 466.08, 68.716], ["M9", 466.08, 70.716], ["M9", 466.08, 72.716], ["M9", 466.08, 74.716], ["M9", 466.08, 76.716], ["M9", 466.08, 78.716], ["M9", 466.08, 102.716], ["M9", 466.08, 104.716], ["M9", 466.08, 106.716], ["M9", 466.08, 108.716], ["M9", 466.08, 110.716], ["M9", 466.08, 112.716], ["M9", 466.08, 114.716], ["M9", 466.08, 116.716], ["M9", 466.08, 118.716], ["M9", 466.08, 142.716], ["M9", 466.08, 144.716], ["M9", 466.08, 146.716], ["M9", 466.08, 148.716], ["M9", 466.08, 150.716], ["M9", 466.08, 152.716], ["M9", 466.08, 154.716], ["M9", 466.08, 156.716], ["M9", 466.08, 158.716], ["M9", 466.08, 182.716], ["M9", 466.08, 184.716], ["M9", 466.08, 186.716], ["M9", 466.08, 188.716], ["M9", 466.08, 190.716], ["M9", 466.08, 192.716], ["M9", 466.08, 194.716], ["M9", 466.08, 196.716], ["M9", 466.08, 198.716], ["M9", 506.08, 22.716], ["M9", 506.08, 24.716], ["M9", 506.08, 26.716], ["M9", 506.08, 28.716], ["M9", 506.08, 30.716], ["M9", 506.08, 32.716], ["M9", 506.08, 34.716], ["M9", 506.08, 36.716], ["M9", 506.08, 38.716], ["M9", 506.08, 62.716], ["M9", 506.08, 64.716], ["M9", 506.08, 66.716], ["M9", 506.08, 68.716], ["M9", 506.08, 70.716], ["M9", 506.08, 72.716], ["M9", 506.08, 74.716], ["M9", 506.08, 76.716], ["M9", 506.08, 78.716], ["M9", 506.08, 102.716], ["M9", 506.08, 104.716], ["M9", 506.08, 106.716], ["M9", 506.08, 108.716], ["M9", 506.08, 110.716], ["M9", 506.08, 112.716], ["M9", 506.08, 114.716], ["M9", 506.08, 116.716], ["M9", 506.08, 118.716], ["M9", 506.08, 142.716], ["M9", 506.08, 144.716], ["M9", 506.08, 146.716], ["M9", 506.08, 148.716], ["M9", 506.08, 150.716], ["M9", 506.08, 152.716], ["M9", 506.08, 154.716], ["M9", 506.08, 156.716], ["M9", 506.08, 158.716], ["M9", 506.08, 182.716], ["M9", 506.08, 184.716], ["M9", 506.08, 186.716], ["M9", 506.08, 188.716], ["M9", 506.08, 190.716], ["M9", 506.08, 192.716], ["M9", 506.08, 194.716], ["M9", 506.08, 196.716], ["M9", 506.08, 198.716], ["M9", 546.08, 22.716], ["M9", 546.08, 24.716], ["M9", 546.08, 26.716], ["M9", 546.08, 28.716], ["M9", 546.08, 30.716], ["M9", 546.08, 32.716], ["M9", 546.08, 34.716], ["M9", 546.08, 36.716], ["M9", 546.08, 38.716], ["M9", 546.08, 62.716], ["M9", 546.08, 64.716], ["M9", 546.08, 66.716], ["M9", 546.08, 68.716], ["M9", 546.08, 70.716], ["M9", 546.08, 72.716], ["M9", 546.08, 74.716], ["M9", 546.08, 76.716], ["M9", 546.08, 78.716], ["M9", 546.08, 102.716], ["M9", 546.08, 104.716], ["M9", 546.08, 106.716], ["M9", 546.08, 108.716], ["M9", 546.08, 110.716], ["M9", 546.08, 112.716], ["M9", 546.08, 114.716], ["M9", 546.08, 116.716], ["M9", 546.08, 118.716], ["M9", 546.08, 142.716], ["M9", 546.08, 144.716], ["M9", 546.08, 146.716], ["M9", 546.08, 148.716], ["M9", 546.08, 150.716], ["M9", 546.08, 152.716], ["M9", 546.08, 154.716], ["M9", 546.08, 156.716], ["M9", 546.08, 158.716], ["M9", 546.08, 182.716], ["M9", 546.08, 184.716], ["M9", 546.08, 186.716], ["M9", 546.08, 188.716], ["M9", 546.08, 190.716], ["M9", 546.08, 192.716], ["M9", 546.08, 194.716], ["M9", 546.08, 196.716], ["M9", 546.08, 198.716]]
