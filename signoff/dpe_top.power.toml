# Bump feed points of the top, written by signoff/bumps.py from the
# top's DEF; run it again when the die or the M9 straps move
[power]
sources.VDD = [["M9", 8.68, 1.071], ["M9", 8.68, 3.071], ["M9", 8.68, 5.071], ["M9", 8.68, 7.071], ["M9", 8.68, 9.071], ["M9", 8.68, 11.071], ["M9", 8.68, 13.071], ["M9", 8.68, 15.071], ["M9", 8.68, 17.071], ["M9", 8.68, 41.071], ["M9", 8.68, 43.071], ["M9", 8.68, 45.071], ["M9", 8.68, 47.071], ["M9", 8.68, 49.071], ["M9", 8.68, 51.071], ["M9", 8.68, 53.071], ["M9", 8.68, 55.071], ["M9", 8.68, 57.071], ["M9", 8.68, 81.071], ["M9", 8.68, 83.071], ["M9", 8.68, 85.071], ["M9", 8.68, 87.071], ["M9", 8.68, 89.071], ["M9", 8.68, 91.071], ["M9", 8.68, 93.071], ["M9", 8.68, 95.071], ["M9", 8.68, 97.071], ["M9", 8.68, 121.071], ["M9", 8.68, 123.071], ["M9", 8.68, 125.071], ["M9", 8.68, 127.071], ["M9", 8.68, 129.071], ["M9", 8.68, 131.071], ["M9", 8.68, 133.071], ["M9", 8.68, 135.071], ["M9", 8.68, 137.071], ["M9", 8.68, 161.071], ["M9", 8.68, 163.071], ["M9", 8.68, 165.071], ["M9", 8.68, 167.071], ["M9", 8.68, 169.071], ["M9", 8.68, 171.071], ["M9", 8.68, 173.071], ["M9", 8.68, 175.071], ["M9", 8.68, 177.071], ["M9", 48.68, 1.071], ["M9", 48.68, 3.071], ["M9", 48.68, 5.071], ["M9", 48.68, 7.071], ["M9", 48.68, 9.071], ["M9", 48.68, 11.071], ["M9", 48.68, 13.071], ["M9", 48.68, 15.071], ["M9", 48.68, 17.071], ["M9", 48.68, 41.071], ["M9", 48.68, 43.071], ["M9", 48.68, 45.071], ["M9", 48.68, 47.071], ["M9", 48.68, 49.071], ["M9", 48.68, 51.071], ["M9", 48.68, 53.071], ["M9", 48.68, 55.071], ["M9", 48.68, 57.071], ["M9", 48.68, 81.071], ["M9", 48.68, 83.071], ["M9", 48.68, 85.071], ["M9", 48.68, 87.071], ["M9", 48.68, 89.071], ["M9", 48.68, 91.071], ["M9", 48.68, 93.071], ["M9", 48.68, 95.071], ["M9", 48.68, 97.071], ["M9", 48.68, 121.071], ["M9", 48.68, 123.071], ["M9", 48.68, 125.071], ["M9", 48.68, 127.071], ["M9", 48.68, 129.071], ["M9", 48.68, 131.071], ["M9", 48.68, 133.071], ["M9", 48.68, 135.071], ["M9", 48.68, 137.071], ["M9", 48.68, 161.071], ["M9", 48.68, 163.071], ["M9", 48.68, 165.071], ["M9", 48.68, 167.071], ["M9", 48.68, 169.071], ["M9", 48.68, 171.071], ["M9", 48.68, 173.071], ["M9", 48.68, 175.071], ["M9", 48.68, 177.071], ["M9", 88.68, 1.071], ["M9", 88.68, 3.071], ["M9", 88.68, 5.071], ["M9", 88.68, 7.071], ["M9", 88.68, 9.071], ["M9", 88.68, 11.071], ["M9", 88.68, 13.071], ["M9", 88.68, 15.071], ["M9", 88.68, 17.071], ["M9", 88.68, 41.071], ["M9", 88.68, 43.071], ["M9", 88.68, 45.071], ["M9", 88.68, 47.071], ["M9", 88.68, 49.071], ["M9", 88.68, 51.071], ["M9", 88.68, 53.071], ["M9", 88.68, 55.071], ["M9", 88.68, 57.071], ["M9", 88.68, 81.071], ["M9", 88.68, 83.071], ["M9", 88.68, 85.071], ["M9", 88.68, 87.071], ["M9", 88.68, 89.071], ["M9", 88.68, 91.071], ["M9", 88.68, 93.071], ["M9", 88.68, 95.071], ["M9", 88.68, 97.071], ["M9", 88.68, 121.071], ["M9", 88.68, 123.071], ["M9", 88.68, 125.071], ["M9", 88.68, 127.071], ["M9", 88.68, 129.071], ["M9", 88.68, 131.071], ["M9", 88.68, 133.071], ["M9", 88.68, 135.071], ["M9", 88.68, 137.071], ["M9", 88.68, 161.071], ["M9", 88.68, 163.071], ["M9", 88.68, 165.071], ["M9", 88.68, 167.071], ["M9", 88.68, 169.071], ["M9", 88.68, 171.071], ["M9", 88.68, 173.071], ["M9", 88.68, 175.071], ["M9", 88.68, 177.071], ["M9", 128.68, 1.071], ["M9", 128.68, 3.071], ["M9", 128.68, 5.071], ["M9", 128.68, 7.071], ["M9", 128.68, 9.071], ["M9", 128.68, 11.071], ["M9", 128.68, 13.071], ["M9", 128.68, 15.071], ["M9", 128.68, 17.071], ["M9", 128.68, 41.071], ["M9", 128.68, 43.071], ["M9", 128.68, 45.071], ["M9", 128.68, 47.071], ["M9", 128.68, 49.071], ["M9", 128.68, 51.071], ["M9", 128.68, 53.071], ["M9", 128.68, 55.071], ["M9", 128.68, 57.071], ["M9", 128.68, 81.071], ["M9", 128.68, 83.071], ["M9", 128.68, 85.071], ["M9", 128.68, 87.071], ["M9", 128.68, 89.071], ["M9", 128.68, 91.071], ["M9", 128.68, 93.071], ["M9", 128.68, 95.071], ["M9", 128.68, 97.071], ["M9", 128.68, 121.071], ["M9", 128.68, 123.071], ["M9", 128.68, 125.071], ["M9", 128.68, 127.071], ["M9", 128.68, 129.071], ["M9", 128.68, 131.071], ["M9", 128.68, 133.071], ["M9", 128.68, 135.071], ["M9", 128.68, 137.071], ["M9", 128.68, 161.071], ["M9", 128.68, 163.071], ["M9", 128.68, 165.071], ["M9", 128.68, 167.071], ["M9", 128.68, 169.071], ["M9", 128.68, 171.071], ["M9", 128.68, 173.071], ["M9", 128.68, 175.071], ["M9", 128.68, 177.071], ["M9", 168.68, 1.071], ["M9", 168.68, 3.071], ["M9", 168.68, 5.071], ["M9", 168.68, 7.071], ["M9", 168.68, 9.071], ["M9", 168.68, 11.071], ["M9", 168.68, 13.071], ["M9", 168.68, 15.071], ["M9", 168.68, 17.071], ["M9", 168.68, 41.071], ["M9", 168.68, 43.071], ["M9", 168.68, 45.071], ["M9", 168.68, 47.071], ["M9", 168.68, 49.071], ["M9", 168.68, 51.071], ["M9", 168.68, 53.071], ["M9", 168.68, 55.071], ["M9", 168.68, 57.071], ["M9", 168.68, 81.071], ["M9", 168.68, 83.071], ["M9", 168.68, 85.071], ["M9", 168.68, 87.071], ["M9", 168.68, 89.071], ["M9", 168.68, 91.071], ["M9", 168.68, 93.071], ["M9", 168.68, 95.071], ["M9", 168.68, 97.071], ["M9", 168.68, 121.071], ["M9", 168.68, 123.071], ["M9", 168.68, 125.071], ["M9", 168.68, 127.071], ["M9", 168.68, 129.071], ["M9", 168.68, 131.071], ["M9", 168.68, 133.071], ["M9", 168.68, 135.071], ["M9", 168.68, 137.071], ["M9", 168.68, 161.071], ["M9", 168.68, 163.071], ["M9", 168.68, 165.071], ["M9", 168.68, 167.071], ["M9", 168.68, 169.071], ["M9", 168.68, 171.071], ["M9", 168.68, 173.071], ["M9", 168.68, 175.071], ["M9", 168.68, 177.071], ["M9", 208.68, 1.071], ["M9", 208.68, 3.071], ["M9", 208.68, 5.071], ["M9", 208.68, 7.071], ["M9", 208.68, 9.071], ["M9", 208.68, 11.071], ["M9", 208.68, 13.071], ["M9", 208.68, 15.071], ["M9", 208.68, 17.071], ["M9", 208.68, 41.071], ["M9", 208.68, 43.071], ["M9", 208.68, 45.071], ["M9", 208.68, 47.071], ["M9", 208.68, 49.071], ["M9", 208.68, 51.071], ["M9", 208.68, 53.071], ["M9", 208.68, 55.071], ["M9", 208.68, 57.071], ["M9", 208.68, 81.071], ["M9", 208.68, 83.071], ["M9", 208.68, 85.071], ["M9", 208.68, 87.071], ["M9", 208.68, 89.071], ["M9", 208.68, 91.071], ["M9", 208.68, 93.071], ["M9", 208.68, 95.071], ["M9", 208.68, 97.071], ["M9", 208.68, 121.071], ["M9", 208.68, 123.071], ["M9", 208.68, 125.071], ["M9", 208.68, 127.071], ["M9", 208.68, 129.071], ["M9", 208.68, 131.071], ["M9", 208.68, 133.071], ["M9", 208.68, 135.071], ["M9", 208.68, 137.071], ["M9", 208.68, 161.071], ["M9", 208.68, 163.071], ["M9", 208.68, 165.071], ["M9", 208.68, 167.071], ["M9", 208.68, 169.071], ["M9", 208.68, 171.071], ["M9", 208.68, 173.071], ["M9", 208.68, 175.071], ["M9", 208.68, 177.071], ["M9", 248.68, 1.071], ["M9", 248.68, 3.071], ["M9", 248.68, 5.071], ["M9", 248.68, 7.071], ["M9", 248.68, 9.071], ["M9", 248.68, 11.071], ["M9", 248.68, 13.071], ["M9", 248.68, 15.071], ["M9", 248.68, 17.071], ["M9", 248.68, 41.071], ["M9", 248.68, 43.071], ["M9", 248.68, 45.071], ["M9", 248.68, 47.071], ["M9", 248.68, 49.071], ["M9", 248.68, 51.071], ["M9", 248.68, 53.071], ["M9", 248.68, 55.071], ["M9", 248.68, 57.071], ["M9", 248.68, 81.071], ["M9", 248.68, 83.071], ["M9", 248.68, 85.071], ["M9", 248.68, 87.071], ["M9", 248.68, 89.071], ["M9", 248.68, 91.071], ["M9", 248.68, 93.071], ["M9", 248.68, 95.071], ["M9", 248.68, 97.071], ["M9", 248.68, 121.071], ["M9", 248.68, 123.071], ["M9", 248.68, 125.071], ["M9", 248.68, 127.071], ["M9", 248.68, 129.071], ["M9", 248.68, 131.071], ["M9", 248.68, 133.071], ["M9", 248.68, 135.071], ["M9", 248.68, 137.071], ["M9", 248.68, 161.071], ["M9", 248.68, 163.071], ["M9", 248.68, 165.071], ["M9", 248.68, 167.071], ["M9", 248.68, 169.071], ["M9", 248.68, 171.071], ["M9", 248.68, 173.071], ["M9", 248.68, 175.071], ["M9", 248.68, 177.071], ["M9", 288.68, 1.071], ["M9", 288.68, 3.071], ["M9", 288.68, 5.071], ["M9", 288.68, 7.071], ["M9", 288.68, 9.071], ["M9", 288.68, 11.071], ["M9", 288.68, 13.071], ["M9", 288.68, 15.071], ["M9", 288.68, 17.071], ["M9", 288.68, 41.071], ["M9", 288.68, 43.071], ["M9", 288.68, 45.071], ["M9", 288.68, 47.071], ["M9", 288.68, 49.071], ["M9", 288.68, 51.071], ["M9", 288.68, 53.071], ["M9", 288.68, 55.071], ["M9", 288.68, 57.071], ["M9", 288.68, 81.071], ["M9", 288.68, 83.071], ["M9", 288.68, 85.071], ["M9", 288.68, 87.071], ["M9", 288.68, 89.071], ["M9", 288.68, 91.071], ["M9", 288.68, 93.071], ["M9", 288.68, 95.071], ["M9", 288.68, 97.071], ["M9", 288.68, 121.071], ["M9", 288.68, 123.071], ["M9", 288.68, 125.071], ["M9", 288.68, 127.071], ["M9", 288.68, 129.071], ["M9", 288.68, 131.071], ["M9", 288.68, 133.071], ["M9", 288.68, 135.071], ["M9", 288.68, 137.071], ["M9", 288.68, 161.071], ["M9", 288.68, 163.071], ["M9", 288.68, 165.071], ["M9", 288.68, 167.071], ["M9", 288.68, 169.071], ["M9", 288.68, 171.071], ["M9", 288.68, 173.071], ["M9", 288.68, 175.071], ["M9", 288.68, 177.071], ["M9", 328.68, 1.071], ["M9", 328.68, 3.071], ["M9", 328.68, 5.071], ["M9", 328.68, 7.071], ["M9", 328.68, 9.071], ["M9", 328.68, 11.071], ["M9", 328.68, 13.071], ["M9", 328.68, 15.071], ["M9", 328.68, 17.071], ["M9", 328.68, 41.071], ["M9", 328.68, 43.071], ["M9", 328.68, 45.071], ["M9", 328.68, 47.071], ["M9", 328.68, 49.071], ["M9", 328.68, 51.071], ["M9", 328.68, 53.071], ["M9", 328.68, 55.071], ["M9", 328.68, 57.071], ["M9", 328.68, 81.071], ["M9", 328.68, 83.071], ["M9", 328.68, 85.071], ["M9", 328.68, 87.071], ["M9", 328.68, 89.071], ["M9", 328.68, 91.071], ["M9", 328.68, 93.071], ["M9", 328.68, 95.071], ["M9", 328.68, 97.071], ["M9", 328.68, 121.071], ["M9", 328.68, 123.071], ["M9", 328.68, 125.071], ["M9", 328.68, 127.071], ["M9", 328.68, 129.071], ["M9", 328.68, 131.071], ["M9", 328.68, 133.071], ["M9", 328.68, 135.071], ["M9", 328.68, 137.071], ["M9", 328.68, 161.071], ["M9", 328.68, 163.071], ["M9", 328.68, 165.071], ["M9", 328.68, 167.071], ["M9", 328.68, 169.071], ["M9", 328.68, 171.071], ["M9", 328.68, 173.071], ["M9", 328.68, 175.071], ["M9", 328.68, 177.071], ["M9", 368.68, 1.071], ["M9", 368.68, 3.071], ["M9", 368.68, 5.071], ["M9", 368.68, 7.071], ["M9", 368.68, 9.071], ["M9", 368.68, 11.071], ["M9", 368.68, 13.071], ["M9", 368.68, 15.071], ["M9", 368.68, 17.071], ["M9", 368.68, 41.071], ["M9", 368.68, 43.071], ["M9", 368.68, 45.071], ["M9", 368.68, 47.071], ["M9", 368.68, 49.071], ["M9", 368.68, 51.071], ["M9", 368.68, 53.071], ["M9", 368.68, 55.071], ["M9", 368.68, 57.071], ["M9", 368.68, 81.071], ["M9", 368.68, 83.071], ["M9", 368.68, 85.071], ["M9", 368.68, 87.071], ["M9", 368.68, 89.071], ["M9", 368.68, 91.071], ["M9", 368.68, 93.071], ["M9", 368.68, 95.071], ["M9", 368.68, 97.071], ["M9", 368.68, 121.071], ["M9", 368.68, 123.071], ["M9", 368.68, 125.071], ["M9", 368.68, 127.071], ["M9", 368.68, 129.071], ["M9", 368.68, 131.071], ["M9", 368.68, 133.071], ["M9", 368.68, 135.071], ["M9", 368.68, 137.071], ["M9", 368.68, 161.071], ["M9", 368.68, 163.071], ["M9", 368.68, 165.071], ["M9", 368.68, 167.071], ["M9", 368.68, 169.071], ["M9", 368.68, 171.071], ["M9", 368.68, 173.071], ["M9", 368.68, 175.071], ["M9", 368.68, 177.071], ["M9", 408.68, 1.071], ["M9", 408.68, 3.071], ["M9", 408.68, 5.071], ["M9", 408.68, 7.071], ["M9", 408.68, 9.071], ["M9", 408.68, 11.071], ["M9", 408.68, 13.071], ["M9", 408.68, 15.071], ["M9", 408.68, 17.071], ["M9", 408.68, 41.071], ["M9", 408.68, 43.071], ["M9", 408.68, 45.071], ["M9", 408.68, 47.071], ["M9", 408.68, 49.071], ["M9", 408.68, 51.071], ["M9", 408.68, 53.071], ["M9", 408.68, 55.071], ["M9", 408.68, 57.071], ["M9", 408.68, 81.071], ["M9", 408.68, 83.071], ["M9", 408.68, 85.071], ["M9", 408.68, 87.071], ["M9", 408.68, 89.071], ["M9", 408.68, 91.071], ["M9", 408.68, 93.071], ["M9", 408.68, 95.071], ["M9", 408.68, 97.071], ["M9", 408.68, 121.071], ["M9", 408.68, 123.071], ["M9", 408.68, 125.071], ["M9", 408.68, 127.071], ["M9", 408.68, 129.071], ["M9", 408.68, 131.071], ["M9", 408.68, 133.071], ["M9", 408.68, 135.071], ["M9", 408.68, 137.071], ["M9", 408.68, 161.071], ["M9", 408.68, 163.071], ["M9", 408.68, 165.071], ["M9", 408.68, 167.071], ["M9", 408.68, 169.071], ["M9", 408.68, 171.071], ["M9", 408.68, 173.071], ["M9", 408.68, 175.071], ["M9", 408.68, 177.071], ["M9", 448.68, 1.071], ["M9", 448.68, 3.071], ["M9", 448.68, 5.071], ["M9", 448.68, 7.071], ["M9", 448.68, 9.071], ["M9", 448.68, 11.071], ["M9", 448.68, 13.071], ["M9", 448.68, 15.071], ["M9", 448.68, 17.071], ["M9", 448.68, 41.071], ["M9", 448.68, 43.071], ["M9", 448.68, 45.071], ["M9", 448.68, 47.071], ["M9", 448.68, 49.071], ["M9", 448.68, 51.071], ["M9", 448.68, 53.071], ["M9", 448.68, 55.071], ["M9", 448.68, 57.071], ["M9", 448.68, 81.071], ["M9", 448.68, 83.071], ["M9", 448.68, 85.071], ["M9", 448.68, 87.071], ["M9", 448.68, 89.071], ["M9", 448.68, 91.071], ["M9", 448.68, 93.071], ["M9", 448.68, 95.071], ["M9", 448.68, 97.071], ["M9", 448.68, 121.071], ["M9", 448.68, 123.071], ["M9", 448.68, 125.071], ["M9", 448.68, 127.071], ["M9", 448.68, 129.071], ["M9", 448.68, 131.071], ["M9", 448.68, 133.071], ["M9", 448.68, 135.071], ["M9", 448.68, 137.071], ["M9", 448.68, 161.071], ["M9", 448.68, 163.071], ["M9", 448.68, 165.071], ["M9", 448.68, 167.071], ["M9", 448.68, 169.071], ["M9", 448.68, 171.071], ["M9", 448.68, 173.071], ["M9", 448.68, 175.071], ["M9", 448.68, 177.071], ["M9", 488.68, 1.071], ["M9", 488.68, 3.071], ["M9", 488.68, 5.071], ["M9", 488.68, 7.071], ["M9", 488.68, 9.071], ["M9", 488.68, 11.071], ["M9", 488.68, 13.071], ["M9", 488.68, 15.071], ["M9", 488.68, 17.071], ["M9", 488.68, 41.071], ["M9", 488.68, 43.071], ["M9", 488.68, 45.071], ["M9", 488.68, 47.071], ["M9", 488.68, 49.071], ["M9", 488.68, 51.071], ["M9", 488.68, 53.071], ["M9", 488.68, 55.071], ["M9", 488.68, 57.071], ["M9", 488.68, 81.071], ["M9", 488.68, 83.071], ["M9", 488.68, 85.071], ["M9", 488.68, 87.071], ["M9", 488.68, 89.071], ["M9", 488.68, 91.071], ["M9", 488.68, 93.071], ["M9", 488.68, 95.071], ["M9", 488.68, 97.071], ["M9", 488.68, 121.071], ["M9", 488.68, 123.071], ["M9", 488.68, 125.071], ["M9", 488.68, 127.071], ["M9", 488.68, 129.071], ["M9", 488.68, 131.071], ["M9", 488.68, 133.071], ["M9", 488.68, 135.071], ["M9", 488.68, 137.071], ["M9", 488.68, 161.071], ["M9", 488.68, 163.071], ["M9", 488.68, 165.071], ["M9", 488.68, 167.071], ["M9", 488.68, 169.071], ["M9", 488.68, 171.071], ["M9", 488.68, 173.071], ["M9", 488.68, 175.071], ["M9", 488.68, 177.071], ["M9", 528.68, 1.071], ["M9", 528.68, 3.071], ["M9", 528.68, 5.071], ["M9", 528.68, 7.071], ["M9", 528.68, 9.071], ["M9", 528.68, 11.071], ["M9", 528.68, 13.071], ["M9", 528.68, 15.071], ["M9", 528.68, 17.071], ["M9", 528.68, 41.071], ["M9", 528.68, 43.071], ["M9", 528.68, 45.071], ["M9", 528.68, 47.071], ["M9", 528.68, 49.071], ["M9", 528.68, 51.071], ["M9", 528.68, 53.071], ["M9", 528.68, 55.071], ["M9", 528.68, 57.071], ["M9", 528.68, 81.071], ["M9", 528.68, 83.071], ["M9", 528.68, 85.071], ["M9", 528.68, 87.071], ["M9", 528.68, 89.071], ["M9", 528.68, 91.071], ["M9", 528.68, 93.071], ["M9", 528.68, 95.071], ["M9", 528.68, 97.071], ["M9", 528.68, 121.071], ["M9", 528.68, 123.071], ["M9", 528.68, 125.071], ["M9", 528.68, 127.071], ["M9", 528.68, 129.071], ["M9", 528.68, 131.071], ["M9", 528.68, 133.071], ["M9", 528.68, 135.071], ["M9", 528.68, 137.071], ["M9", 528.68, 161.071], ["M9", 528.68, 163.071], ["M9", 528.68, 165.071], ["M9", 528.68, 167.071], ["M9", 528.68, 169.071], ["M9", 528.68, 171.071], ["M9", 528.68, 173.071], ["M9", 528.68, 175.071], ["M9", 528.68, 177.071], ["M9", 568.68, 1.071], ["M9", 568.68, 3.071], ["M9", 568.68, 5.071], ["M9", 568.68, 7.071], ["M9", 568.68, 9.071], ["M9", 568.68, 11.071], ["M9", 568.68, 13.071], ["M9", 568.68, 15.071], ["M9", 568.68, 17.071], ["M9", 568.68, 41.071], ["M9", 568.68, 43.071], ["M9", 568.68, 45.071], ["M9", 568.68, 47.071], ["M9", 568.68, 49.071], ["M9", 568.68, 51.071], ["M9", 568.68, 53.071], ["M9", 568.68, 55.071], ["M9", 568.68, 57.071], ["M9", 568.68, 81.071], ["M9", 568.68, 83.071], ["M9", 568.68, 85.071], ["M9", 568.68, 87.071], ["M9", 568.68, 89.071], ["M9", 568.68, 91.071], ["M9", 568.68, 93.071], ["M9", 568.68, 95.071], ["M9", 568.68, 97.071], ["M9", 568.68, 121.071], ["M9", 568.68, 123.071], ["M9", 568.68, 125.071], ["M9", 568.68, 127.071], ["M9", 568.68, 129.071], ["M9", 568.68, 131.071], ["M9", 568.68, 133.071], ["M9", 568.68, 135.071], ["M9", 568.68, 137.071], ["M9", 568.68, 161.071], ["M9", 568.68, 163.071], ["M9", 568.68, 165.071], ["M9", 568.68, 167.071], ["M9", 568.68, 169.071], ["M9", 568.68, 171.071], ["M9", 568.68, 173.071], ["M9", 568.68, 175.071], ["M9", 568.68, 177.071], ["M9", 608.68, 1.071], ["M9", 608.68, 3.071], ["M9", 608.68, 5.071], ["M9", 608.68, 7.071], ["M9", 608.68, 9.071], ["M9", 608.68, 11.071], ["M9", 608.68, 13.071], ["M9", 608.68, 15.071], ["M9", 608.68, 17.071], ["M9", 608.68, 41.071], ["M9", 608.68, 43.071], ["M9", 608.68, 45.071], ["M9", 608.68, 47.071], ["M9", 608.68, 49.071], ["M9", 608.68, 51.071], ["M9", 608.68, 53.071], ["M9", 608.68, 55.071], ["M9", 608.68, 57.071], ["M9", 608.68, 81.071], ["M9", 608.68, 83.071], ["M9", 608.68, 85.071], ["M9", 608.68, 87.071], ["M9", 608.68, 89.071], ["M9", 608.68, 91.071], ["M9", 608.68, 93.071], ["M9", 608.68, 95.071], ["M9", 608.68, 97.071], ["M9", 608.68, 121.071], ["M9", 608.68, 123.071], ["M9", 608.68, 125.071], ["M9", 608.68, 127.071], ["M9", 608.68, 129.071], ["M9", 608.68, 131.071], ["M9", 608.68, 133.071], ["M9", 608.68, 135.071], ["M9", 608.68, 137.071], ["M9", 608.68, 161.071], ["M9", 608.68, 163.071], ["M9", 608.68, 165.071], ["M9", 608.68, 167.071], ["M9", 608.68, 169.071], ["M9", 608.68, 171.071], ["M9", 608.68, 173.071], ["M9", 608.68, 175.071], ["M9", 608.68, 177.071]]
sources.VSS = [["M9", 26.08, 21.071], ["M9", 26.08, 23.071], ["M9", 26.08, 25.071], ["M9", 26.08, 27.071], ["M9", 26.08, 29.071], ["M9", 26.08, 31.071], ["M9", 26.08, 33.071], ["M9", 26.08, 35.071], ["M9", 26.08, 37.071], ["M9", 26.08, 61.071], ["M9", 26.08, 63.071], ["M9", 26.08, 65.071], ["M9", 26.08, 67.071], ["M9", 26.08, 69.071], ["M9", 26.08, 71.071], ["M9", 26.08, 73.071], ["M9", 26.08, 75.071], ["M9", 26.08, 77.071], ["M9", 26.08, 101.071], ["M9", 26.08, 103.071], ["M9", 26.08, 105.071], ["M9", 26.08, 107.071], ["M9", 26.08, 109.071], ["M9", 26.08, 111.071], ["M9", 26.08, 113.071], ["M9", 26.08, 115.071], ["M9", 26.08, 117.071], ["M9", 26.08, 141.071], ["M9", 26.08, 143.071], ["M9", 26.08, 145.071], ["M9", 26.08, 147.071], ["M9", 26.08, 149.071], ["M9", 26.08, 151.071], ["M9", 26.08, 153.071], ["M9", 26.08, 155.071], ["M9", 26.08, 157.071], ["M9", 26.08, 181.071], ["M9", 26.08, 183.071], ["M9", 26.08, 185.071], ["M9", 26.08, 187.071], ["M9", 26.08, 189.071], ["M9", 26.08, 191.071], ["M9", 26.08, 193.071], ["M9", 26.08, 195.071], ["M9", 26.08, 197.071], ["M9", 66.08, 21.071], ["M9", 66.08, 23.071], ["M9", 66.08, 25.071], ["M9", 66.08, 27.071], ["M9", 66.08, 29.071], ["M9", 66.08, 31.071], ["M9", 66.08, 33.071], ["M9", 66.08, 35.071], ["M9", 66.08, 37.071], ["M9", 66.08, 61.071], ["M9", 66.08, 63.071], ["M9", 66.08, 65.071], ["M9", 66.08, 67.071], ["M9", 66.08, 69.071], ["M9", 66.08, 71.071], ["M9", 66.08, 73.071], ["M9", 66.08, 75.071], ["M9", 66.08, 77.071], ["M9", 66.08, 101.071], ["M9", 66.08, 103.071], ["M9", 66.08, 105.071], ["M9", 66.08, 107.071], ["M9", 66.08, 109.071], ["M9", 66.08, 111.071], ["M9", 66.08, 113.071], ["M9", 66.08, 115.071], ["M9", 66.08, 117.071], ["M9", 66.08, 141.071], ["M9", 66.08, 143.071], ["M9", 66.08, 145.071], ["M9", 66.08, 147.071], ["M9", 66.08, 149.071], ["M9", 66.08, 151.071], ["M9", 66.08, 153.071], ["M9", 66.08, 155.071], ["M9", 66.08, 157.071], ["M9", 66.08, 181.071], ["M9", 66.08, 183.071], ["M9", 66.08, 185.071], ["M9", 66.08, 187.071], ["M9", 66.08, 189.071], ["M9", 66.08, 191.071], ["M9", 66.08, 193.071], ["M9", 66.08, 195.071], ["M9", 66.08, 197.071], ["M9", 106.08, 21.071], ["M9", 106.08, 23.071], ["M9", 106.08, 25.071], ["M9", 106.08, 27.071], ["M9", 106.08, 29.071], ["M9", 106.08, 31.071], ["M9", 106.08, 33.071], ["M9", 106.08, 35.071], ["M9", 106.08, 37.071], ["M9", 106.08, 61.071], ["M9", 106.08, 63.071], ["M9", 106.08, 65.071], ["M9", 106.08, 67.071], ["M9", 106.08, 69.071], ["M9", 106.08, 71.071], ["M9", 106.08, 73.071], ["M9", 106.08, 75.071], ["M9", 106.08, 77.071], ["M9", 106.08, 101.071], ["M9", 106.08, 103.071], ["M9", 106.08, 105.071], ["M9", 106.08, 107.071], ["M9", 106.08, 109.071], ["M9", 106.08, 111.071], ["M9", 106.08, 113.071], ["M9", 106.08, 115.071], ["M9", 106.08, 117.071], ["M9", 106.08, 141.071], ["M9", 106.08, 143.071], ["M9", 106.08, 145.071], ["M9", 106.08, 147.071], ["M9", 106.08, 149.071], ["M9", 106.08, 151.071], ["M9", 106.08, 153.071], ["M9", 106.08, 155.071], ["M9", 106.08, 157.071], ["M9", 106.08, 181.071], ["M9", 106.08, 183.071], ["M9", 106.08, 185.071], ["M9", 106.08, 187.071], ["M9", 106.08, 189.071], ["M9", 106.08, 191.071], ["M9", 106.08, 193.071], ["M9", 106.08, 195.071], ["M9", 106.08, 197.071], ["M9", 146.08, 21.071], ["M9", 146.08, 23.071], ["M9", 146.08, 25.071], ["M9", 146.08, 27.071], ["M9", 146.08, 29.071], ["M9", 146.08, 31.071], ["M9", 146.08, 33.071], ["M9", 146.08, 35.071], ["M9", 146.08, 37.071], ["M9", 146.08, 61.071], ["M9", 146.08, 63.071], ["M9", 146.08, 65.071], ["M9", 146.08, 67.071], ["M9", 146.08, 69.071], ["M9", 146.08, 71.071], ["M9", 146.08, 73.071], ["M9", 146.08, 75.071], ["M9", 146.08, 77.071], ["M9", 146.08, 101.071], ["M9", 146.08, 103.071], ["M9", 146.08, 105.071], ["M9", 146.08, 107.071], ["M9", 146.08, 109.071], ["M9", 146.08, 111.071], ["M9", 146.08, 113.071], ["M9", 146.08, 115.071], ["M9", 146.08, 117.071], ["M9", 146.08, 141.071], ["M9", 146.08, 143.071], ["M9", 146.08, 145.071], ["M9", 146.08, 147.071], ["M9", 146.08, 149.071], ["M9", 146.08, 151.071], ["M9", 146.08, 153.071], ["M9", 146.08, 155.071], ["M9", 146.08, 157.071], ["M9", 146.08, 181.071], ["M9", 146.08, 183.071], ["M9", 146.08, 185.071], ["M9", 146.08, 187.071], ["M9", 146.08, 189.071], ["M9", 146.08, 191.071], ["M9", 146.08, 193.071], ["M9", 146.08, 195.071], ["M9", 146.08, 197.071], ["M9", 186.08, 21.071], ["M9", 186.08, 23.071], ["M9", 186.08, 25.071], ["M9", 186.08, 27.071], ["M9", 186.08, 29.071], ["M9", 186.08, 31.071], ["M9", 186.08, 33.071], ["M9", 186.08, 35.071], ["M9", 186.08, 37.071], ["M9", 186.08, 61.071], ["M9", 186.08, 63.071], ["M9", 186.08, 65.071], ["M9", 186.08, 67.071], ["M9", 186.08, 69.071], ["M9", 186.08, 71.071], ["M9", 186.08, 73.071], ["M9", 186.08, 75.071], ["M9", 186.08, 77.071], ["M9", 186.08, 101.071], ["M9", 186.08, 103.071], ["M9", 186.08, 105.071], ["M9", 186.08, 107.071], ["M9", 186.08, 109.071], ["M9", 186.08, 111.071], ["M9", 186.08, 113.071], ["M9", 186.08, 115.071], ["M9", 186.08, 117.071], ["M9", 186.08, 141.071], ["M9", 186.08, 143.071], ["M9", 186.08, 145.071], ["M9", 186.08, 147.071], ["M9", 186.08, 149.071], ["M9", 186.08, 151.071], ["M9", 186.08, 153.071], ["M9", 186.08, 155.071], ["M9", 186.08, 157.071], ["M9", 186.08, 181.071], ["M9", 186.08, 183.071], ["M9", 186.08, 185.071], ["M9", 186.08, 187.071], ["M9", 186.08, 189.071], ["M9", 186.08, 191.071], ["M9", 186.08, 193.071], ["M9", 186.08, 195.071], ["M9", 186.08, 197.071], ["M9", 226.08, 21.071], ["M9", 226.08, 23.071], ["M9", 226.08, 25.071], ["M9", 226.08, 27.071], ["M9", 226.08, 29.071], ["M9", 226.08, 31.071], ["M9", 226.08, 33.071], ["M9", 226.08, 35.071], ["M9", 226.08, 37.071], ["M9", 226.08, 61.071], ["M9", 226.08, 63.071], ["M9", 226.08, 65.071], ["M9", 226.08, 67.071], ["M9", 226.08, 69.071], ["M9", 226.08, 71.071], ["M9", 226.08, 73.071], ["M9", 226.08, 75.071], ["M9", 226.08, 77.071], ["M9", 226.08, 101.071], ["M9", 226.08, 103.071], ["M9", 226.08, 105.071], ["M9", 226.08, 107.071], ["M9", 226.08, 109.071], ["M9", 226.08, 111.071], ["M9", 226.08, 113.071], ["M9", 226.08, 115.071], ["M9", 226.08, 117.071], ["M9", 226.08, 141.071], ["M9", 226.08, 143.071], ["M9", 226.08, 145.071], ["M9", 226.08, 147.071], ["M9", 226.08, 149.071], ["M9", 226.08, 151.071], ["M9", 226.08, 153.071], ["M9", 226.08, 155.071], ["M9", 226.08, 157.071], ["M9", 226.08, 181.071], ["M9", 226.08, 183.071], ["M9", 226.08, 185.071], ["M9", 226.08, 187.071], ["M9", 226.08, 189.071], ["M9", 226.08, 191.071], ["M9", 226.08, 193.071], ["M9", 226.08, 195.071], ["M9", 226.08, 197.071], ["M9", 266.08, 21.071], ["M9", 266.08, 23.071], ["M9", 266.08, 25.071], ["M9", 266.08, 27.071], ["M9", 266.08, 29.071], ["M9", 266.08, 31.071], ["M9", 266.08, 33.071], ["M9", 266.08, 35.071], ["M9", 266.08, 37.071], ["M9", 266.08, 61.071], ["M9", 266.08, 63.071], ["M9", 266.08, 65.071], ["M9", 266.08, 67.071], ["M9", 266.08, 69.071], ["M9", 266.08, 71.071], ["M9", 266.08, 73.071], ["M9", 266.08, 75.071], ["M9", 266.08, 77.071], ["M9", 266.08, 101.071], ["M9", 266.08, 103.071], ["M9", 266.08, 105.071], ["M9", 266.08, 107.071], ["M9", 266.08, 109.071], ["M9", 266.08, 111.071], ["M9", 266.08, 113.071], ["M9", 266.08, 115.071], ["M9", 266.08, 117.071], ["M9", 266.08, 141.071], ["M9", 266.08, 143.071], ["M9", 266.08, 145.071], ["M9", 266.08, 147.071], ["M9", 266.08, 149.071], ["M9", 266.08, 151.071], ["M9", 266.08, 153.071], ["M9", 266.08, 155.071], ["M9", 266.08, 157.071], ["M9", 266.08, 181.071], ["M9", 266.08, 183.071], ["M9", 266.08, 185.071], ["M9", 266.08, 187.071], ["M9", 266.08, 189.071], ["M9", 266.08, 191.071], ["M9", 266.08, 193.071], ["M9", 266.08, 195.071], ["M9", 266.08, 197.071], ["M9", 306.08, 21.071], ["M9", 306.08, 23.071], ["M9", 306.08, 25.071], ["M9", 306.08, 27.071], ["M9", 306.08, 29.071], ["M9", 306.08, 31.071], ["M9", 306.08, 33.071], ["M9", 306.08, 35.071], ["M9", 306.08, 37.071], ["M9", 306.08, 61.071], ["M9", 306.08, 63.071], ["M9", 306.08, 65.071], ["M9", 306.08, 67.071], ["M9", 306.08, 69.071], ["M9", 306.08, 71.071], ["M9", 306.08, 73.071], ["M9", 306.08, 75.071], ["M9", 306.08, 77.071], ["M9", 306.08, 101.071], ["M9", 306.08, 103.071], ["M9", 306.08, 105.071], ["M9", 306.08, 107.071], ["M9", 306.08, 109.071], ["M9", 306.08, 111.071], ["M9", 306.08, 113.071], ["M9", 306.08, 115.071], ["M9", 306.08, 117.071], ["M9", 306.08, 141.071], ["M9", 306.08, 143.071], ["M9", 306.08, 145.071], ["M9", 306.08, 147.071], ["M9", 306.08, 149.071], ["M9", 306.08, 151.071], ["M9", 306.08, 153.071], ["M9", 306.08, 155.071], ["M9", 306.08, 157.071], ["M9", 306.08, 181.071], ["M9", 306.08, 183.071], ["M9", 306.08, 185.071], ["M9", 306.08, 187.071], ["M9", 306.08, 189.071], ["M9", 306.08, 191.071], ["M9", 306.08, 193.071], ["M9", 306.08, 195.071], ["M9", 306.08, 197.071], ["M9", 346.08, 21.071], ["M9", 346.08, 23.071], ["M9", 346.08, 25.071], ["M9", 346.08, 27.071], ["M9", 346.08, 29.071], ["M9", 346.08, 31.071], ["M9", 346.08, 33.071], ["M9", 346.08, 35.071], ["M9", 346.08, 37.071], ["M9", 346.08, 61.071], ["M9", 346.08, 63.071], ["M9", 346.08, 65.071], ["M9", 346.08, 67.071], ["M9", 346.08, 69.071], ["M9", 346.08, 71.071], ["M9", 346.08, 73.071], ["M9", 346.08, 75.071], ["M9", 346.08, 77.071], ["M9", 346.08, 101.071], ["M9", 346.08, 103.071], ["M9", 346.08, 105.071], ["M9", 346.08, 107.071], ["M9", 346.08, 109.071], ["M9", 346.08, 111.071], ["M9", 346.08, 113.071], ["M9", 346.08, 115.071], ["M9", 346.08, 117.071], ["M9", 346.08, 141.071], ["M9", 346.08, 143.071], ["M9", 346.08, 145.071], ["M9", 346.08, 147.071], ["M9", 346.08, 149.071], ["M9", 346.08, 151.071], ["M9", 346.08, 153.071], ["M9", 346.08, 155.071], ["M9", 346.08, 157.071], ["M9", 346.08, 181.071], ["M9", 346.08, 183.071], ["M9", 346.08, 185.071], ["M9", 346.08, 187.071], ["M9", 346.08, 189.071], ["M9", 346.08, 191.071], ["M9", 346.08, 193.071], ["M9", 346.08, 195.071], ["M9", 346.08, 197.071], ["M9", 386.08, 21.071], ["M9", 386.08, 23.071], ["M9", 386.08, 25.071], ["M9", 386.08, 27.071], ["M9", 386.08, 29.071], ["M9", 386.08, 31.071], ["M9", 386.08, 33.071], ["M9", 386.08, 35.071], ["M9", 386.08, 37.071], ["M9", 386.08, 61.071], ["M9", 386.08, 63.071], ["M9", 386.08, 65.071], ["M9", 386.08, 67.071], ["M9", 386.08, 69.071], ["M9", 386.08, 71.071], ["M9", 386.08, 73.071], ["M9", 386.08, 75.071], ["M9", 386.08, 77.071], ["M9", 386.08, 101.071], ["M9", 386.08, 103.071], ["M9", 386.08, 105.071], ["M9", 386.08, 107.071], ["M9", 386.08, 109.071], ["M9", 386.08, 111.071], ["M9", 386.08, 113.071], ["M9", 386.08, 115.071], ["M9", 386.08, 117.071], ["M9", 386.08, 141.071], ["M9", 386.08, 143.071], ["M9", 386.08, 145.071], ["M9", 386.08, 147.071], ["M9", 386.08, 149.071], ["M9", 386.08, 151.071], ["M9", 386.08, 153.071], ["M9", 386.08, 155.071], ["M9", 386.08, 157.071], ["M9", 386.08, 181.071], ["M9", 386.08, 183.071], ["M9", 386.08, 185.071], ["M9", 386.08, 187.071], ["M9", 386.08, 189.071], ["M9", 386.08, 191.071], ["M9", 386.08, 193.071], ["M9", 386.08, 195.071], ["M9", 386.08, 197.071], ["M9", 426.08, 21.071], ["M9", 426.08, 23.071], ["M9", 426.08, 25.071], ["M9", 426.08, 27.071], ["M9", 426.08, 29.071], ["M9", 426.08, 31.071], ["M9", 426.08, 33.071], ["M9", 426.08, 35.071], ["M9", 426.08, 37.071], ["M9", 426.08, 61.071], ["M9", 426.08, 63.071], ["M9", 426.08, 65.071], ["M9", 426.08, 67.071], ["M9", 426.08, 69.071], ["M9", 426.08, 71.071], ["M9", 426.08, 73.071], ["M9", 426.08, 75.071], ["M9", 426.08, 77.071], ["M9", 426.08, 101.071], ["M9", 426.08, 103.071], ["M9", 426.08, 105.071], ["M9", 426.08, 107.071], ["M9", 426.08, 109.071], ["M9", 426.08, 111.071], ["M9", 426.08, 113.071], ["M9", 426.08, 115.071], ["M9", 426.08, 117.071], ["M9", 426.08, 141.071], ["M9", 426.08, 143.071], ["M9", 426.08, 145.071], ["M9", 426.08, 147.071], ["M9", 426.08, 149.071], ["M9", 426.08, 151.071], ["M9", 426.08, 153.071], ["M9", 426.08, 155.071], ["M9", 426.08, 157.071], ["M9", 426.08, 181.071], ["M9", 426.08, 183.071], ["M9", 426.08, 185.071], ["M9", 426.08, 187.071], ["M9", 426.08, 189.071], ["M9", 426.08, 191.071], ["M9", 426.08, 193.071], ["M9", 426.08, 195.071], ["M9", 426.08, 197.071], ["M9", 466.08, 21.071], ["M9", 466.08, 23.071], ["M9", 466.08, 25.071], ["M9", 466.08, 27.071], ["M9", 466.08, 29.071], ["M9", 466.08, 31.071], ["M9", 466.08, 33.071], ["M9", 466.08, 35.071], ["M9", 466.08, 37.071], ["M9", 466.08, 61.071], ["M9", 466.08, 63.071], ["M9", 466.08, 65.071], ["M9", 466.08, 67.071], ["M9", 466.08, 69.071], ["M9", 466.08, 71.071], ["M9", 466.08, 73.071], ["M9", 466.08, 75.071], ["M9", 466.08, 77.071], ["M9", 466.08, 101.071], ["M9", 466.08, 103.071], ["M9", 466.08, 105.071], ["M9", 466.08, 107.071], ["M9", 466.08, 109.071], ["M9", 466.08, 111.071], ["M9", 466.08, 113.071], ["M9", 466.08, 115.071], ["M9", 466.08, 117.071], ["M9", 466.08, 141.071], ["M9", 466.08, 143.071], ["M9", 466.08, 145.071], ["M9", 466.08, 147.071], ["M9", 466.08, 149.071], ["M9", 466.08, 151.071], ["M9", 466.08, 153.071], ["M9", 466.08, 155.071], ["M9", 466.08, 157.071], ["M9", 466.08, 181.071], ["M9", 466.08, 183.071], ["M9", 466.08, 185.071], ["M9", 466.08, 187.071], ["M9", 466.08, 189.071], ["M9", 466.08, 191.071], ["M9", 466.08, 193.071], ["M9", 466.08, 195.071], ["M9", 466.08, 197.071], ["M9", 506.08, 21.071], ["M9", 506.08, 23.071], ["M9", 506.08, 25.071], ["M9", 506.08, 27.071], ["M9", 506.08, 29.071], ["M9", 506.08, 31.071], ["M9", 506.08, 33.071], ["M9", 506.08, 35.071], ["M9", 506.08, 37.071], ["M9", 506.08, 61.071], ["M9", 506.08, 63.071], ["M9", 506.08, 65.071], ["M9", 506.08, 67.071], ["M9", 506.08, 69.071], ["M9", 506.08, 71.071], ["M9", 506.08, 73.071], ["M9", 506.08, 75.071], ["M9", 506.08, 77.071], ["M9", 506.08, 101.071], ["M9", 506.08, 103.071], ["M9", 506.08, 105.071], ["M9", 506.08, 107.071], ["M9", 506.08, 109.071], ["M9", 506.08, 111.071], ["M9", 506.08, 113.071], ["M9", 506.08, 115.071], ["M9", 506.08, 117.071], ["M9", 506.08, 141.071], ["M9", 506.08, 143.071], ["M9", 506.08, 145.071], ["M9", 506.08, 147.071], ["M9", 506.08, 149.071], ["M9", 506.08, 151.071], ["M9", 506.08, 153.071], ["M9", 506.08, 155.071], ["M9", 506.08, 157.071], ["M9", 506.08, 181.071], ["M9", 506.08, 183.071], ["M9", 506.08, 185.071], ["M9", 506.08, 187.071], ["M9", 506.08, 189.071], ["M9", 506.08, 191.071], ["M9", 506.08, 193.071], ["M9", 506.08, 195.071], ["M9", 506.08, 197.071], ["M9", 546.08, 21.071], ["M9", 546.08, 23.071], ["M9", 546.08, 25.071], ["M9", 546.08, 27.071], ["M9", 546.08, 29.071], ["M9", 546.08, 31.071], ["M9", 546.08, 33.071], ["M9", 546.08, 35.071], ["M9", 546.08, 37.071], ["M9", 546.08, 61.071], ["M9", 546.08, 63.071], ["M9", 546.08, 65.071], ["M9", 546.08, 67.071], ["M9", 546.08, 69.071], ["M9", 546.08, 71.071], ["M9", 546.08, 73.071], ["M9", 546.08, 75.071], ["M9", 546.08, 77.071], ["M9", 546.08, 101.071], ["M9", 546.08, 103.071], ["M9", 546.08, 105.071], ["M9", 546.08, 107.071], ["M9", 546.08, 109.071], ["M9", 546.08, 111.071], ["M9", 546.08, 113.071], ["M9", 546.08, 115.071], ["M9", 546.08, 117.071], ["M9", 546.08, 141.071], ["M9", 546.08, 143.071], ["M9", 546.08, 145.071], ["M9", 546.08, 147.071], ["M9", 546.08, 149.071], ["M9", 546.08, 151.071], ["M9", 546.08, 153.071], ["M9", 546.08, 155.071], ["M9", 546.08, 157.071], ["M9", 546.08, 181.071], ["M9", 546.08, 183.071], ["M9", 546.08, 185.071], ["M9", 546.08, 187.071], ["M9", 546.08, 189.071], ["M9", 546.08, 191.071], ["M9", 546.08, 193.071], ["M9", 546.08, 195.071], ["M9", 546.08, 197.071], ["M9", 586.08, 21.071], ["M9", 586.08, 23.071], ["M9", 586.08, 25.071], ["M9", 586.08, 27.071], ["M9", 586.08, 29.071], ["M9", 586.08, 31.071], ["M9", 586.08, 33.071], ["M9", 586.08, 35.071], ["M9", 586.08, 37.071], ["M9", 586.08, 61.071], ["M9", 586.08, 63.071], ["M9", 586.08, 65.071], ["M9", 586.08, 67.071], ["M9", 586.08, 69.071], ["M9", 586.08, 71.071], ["M9", 586.08, 73.071], ["M9", 586.08, 75.071], ["M9", 586.08, 77.071], ["M9", 586.08, 101.071], ["M9", 586.08, 103.071], ["M9", 586.08, 105.071], ["M9", 586.08, 107.071], ["M9", 586.08, 109.071], ["M9", 586.08, 111.071], ["M9", 586.08, 113.071], ["M9", 586.08, 115.071], ["M9", 586.08, 117.071], ["M9", 586.08, 141.071], ["M9", 586.08, 143.071], ["M9", 586.08, 145.071], ["M9", 586.08, 147.071], ["M9", 586.08, 149.071], ["M9", 586.08, 151.071], ["M9", 586.08, 153.071], ["M9", 586.08, 155.071], ["M9", 586.08, 157.071], ["M9", 586.08, 181.071], ["M9", 586.08, 183.071], ["M9", 586.08, 185.071], ["M9", 586.08, 187.071], ["M9", 586.08, 189.071], ["M9", 586.08, 191.071], ["M9", 586.08, 193.071], ["M9", 586.08, 195.071], ["M9", 586.08, 197.071], ["M9", 626.08, 21.071], ["M9", 626.08, 23.071], ["M9", 626.08, 25.071], ["M9", 626.08, 27.071], ["M9", 626.08, 29.071], ["M9", 626.08, 31.071], ["M9", 626.08, 33.071], ["M9", 626.08, 35.071], ["M9", 626.08, 37.071], ["M9", 626.08, 61.071], ["M9", 626.08, 63.071], ["M9", 626.08, 65.071], ["M9", 626.08, 67.071], ["M9", 626.08, 69.071], ["M9", 626.08, 71.071], ["M9", 626.08, 73.071], ["M9", 626.08, 75.071], ["M9", 626.08, 77.071], ["M9", 626.08, 101.071], ["M9", 626.08, 103.071], ["M9", 626.08, 105.071], ["M9", 626.08, 107.071], ["M9", 626.08, 109.071], ["M9", 626.08, 111.071], ["M9", 626.08, 113.071], ["M9", 626.08, 115.071], ["M9", 626.08, 117.071], ["M9", 626.08, 141.071], ["M9", 626.08, 143.071], ["M9", 626.08, 145.071], ["M9", 626.08, 147.071], ["M9", 626.08, 149.071], ["M9", 626.08, 151.071], ["M9", 626.08, 153.071], ["M9", 626.08, 155.071], ["M9", 626.08, 157.071], ["M9", 626.08, 181.071], ["M9", 626.08, 183.071], ["M9", 626.08, 185.071], ["M9", 626.08, 187.071], ["M9", 626.08, 189.071], ["M9", 626.08, 191.071], ["M9", 626.08, 193.071], ["M9", 626.08, 195.071], ["M9", 626.08, 197.071]]
