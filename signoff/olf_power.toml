# Feed points of the IR analysis, made by flow/power_sources.py from the supply pins of build/olf/route/olf.def.
# Generated file: edit the generator, not this file.
[power]
sources.VDD = [["M6", 0.5, 243.27], ["M6", 122.62, 243.27], ["M6", 0.5, 237.87], ["M6", 122.62, 237.87], ["M6", 0.5, 232.47], ["M6", 122.62, 232.47], ["M6", 0.5, 227.07], ["M6", 122.62, 227.07], ["M6", 0.5, 221.67], ["M6", 122.62, 221.67], ["M6", 0.5, 216.27], ["M6", 122.62, 216.27], ["M6", 0.5, 210.87], ["M6", 122.62, 210.87], ["M6", 0.5, 205.47], ["M6", 122.62, 205.47], ["M6", 0.5, 200.07], ["M6", 122.62, 200.07], ["M6", 0.5, 194.67], ["M6", 122.62, 194.67], ["M6", 0.5, 189.27], ["M6", 122.62, 189.27], ["M6", 0.5, 183.87], ["M6", 122.62, 183.87], ["M6", 0.5, 178.47], ["M6", 122.62, 178.47], ["M6", 0.5, 173.07], ["M6", 122.62, 173.07], ["M6", 0.5, 167.67], ["M6", 122.62, 167.67], ["M6", 0.5, 162.27], ["M6", 122.62, 162.27], ["M6", 0.5, 156.87], ["M6", 122.62, 156.87], ["M6", 0.5, 151.47], ["M6", 122.62, 151.47], ["M6", 0.5, 146.07], ["M6", 122.62, 146.07], ["M6", 0.5, 140.67], ["M6", 122.62, 140.67], ["M6", 0.5, 135.27], ["M6", 122.62, 135.27], ["M6", 0.5, 129.87], ["M6", 122.62, 129.87], ["M6", 0.5, 124.47], ["M6", 122.62, 124.47], ["M6", 0.5, 119.07], ["M6", 245.74, 119.07], ["M6", 0.5, 113.67], ["M6", 245.74, 113.67], ["M6", 0.5, 108.27], ["M6", 245.74, 108.27], ["M6", 0.5, 102.87], ["M6", 245.74, 102.87], ["M6", 0.5, 97.47], ["M6", 245.74, 97.47], ["M6", 0.5, 92.07], ["M6", 245.74, 92.07], ["M6", 0.5, 86.67], ["M6", 245.74, 86.67], ["M6", 0.5, 81.27], ["M6", 245.74, 81.27], ["M6", 0.5, 75.87], ["M6", 245.74, 75.87], ["M6", 0.5, 70.47], ["M6", 245.74, 70.47], ["M6", 0.5, 65.07], ["M6", 245.74, 65.07], ["M6", 0.5, 59.67], ["M6", 245.74, 59.67], ["M6", 0.5, 54.27], ["M6", 245.74, 54.27], ["M6", 0.5, 48.87], ["M6", 245.74, 48.87], ["M6", 0.5, 43.47], ["M6", 245.74, 43.47], ["M6", 0.5, 38.07], ["M6", 245.74, 38.07], ["M6", 0.5, 32.67], ["M6", 245.74, 32.67], ["M6", 0.5, 27.27], ["M6", 245.74, 27.27], ["M6", 0.5, 21.87], ["M6", 245.74, 21.87], ["M6", 0.5, 16.47], ["M6", 245.74, 16.47], ["M6", 0.5, 11.07], ["M6", 245.74, 11.07], ["M6", 0.5, 5.67], ["M6", 245.74, 5.67], ["M7", 242.96, 0.5], ["M7", 242.96, 122.62], ["M7", 237.456, 0.5], ["M7", 237.456, 122.62], ["M7", 231.952, 0.5], ["M7", 231.952, 122.62], ["M7", 226.448, 0.5], ["M7", 226.448, 122.62], ["M7", 220.944, 0.5], ["M7", 220.944, 122.62], ["M7", 215.44, 0.5], ["M7", 215.44, 122.62], ["M7", 209.936, 0.5], ["M7", 209.936, 122.62], ["M7", 204.432, 0.5], ["M7", 204.432, 122.62], ["M7", 198.928, 0.5], ["M7", 198.928, 122.62], ["M7", 193.424, 0.5], ["M7", 193.424, 122.62], ["M7", 187.92, 0.5], ["M7", 187.92, 122.62], ["M7", 182.416, 0.5], ["M7", 182.416, 122.62], ["M7", 176.912, 0.5], ["M7", 176.912, 122.62], ["M7", 171.408, 0.5], ["M7", 171.408, 122.62], ["M7", 165.904, 0.5], ["M7", 165.904, 122.62], ["M7", 160.4, 0.5], ["M7", 160.4, 122.62], ["M7", 154.896, 0.5], ["M7", 154.896, 122.62], ["M7", 149.392, 0.5], ["M7", 149.392, 122.62], ["M7", 143.888, 0.5], ["M7", 143.888, 122.62], ["M7", 138.384, 0.5], ["M7", 138.384, 122.62], ["M7", 132.88, 0.5], ["M7", 132.88, 122.62], ["M7", 127.376, 0.5], ["M7", 127.376, 122.62], ["M7", 121.872, 0.5], ["M7", 121.872, 245.74], ["M7", 116.368, 0.5], ["M7", 116.368, 245.74], ["M7", 110.864, 0.5], ["M7", 110.864, 245.74], ["M7", 105.36, 0.5], ["M7", 105.36, 245.74], ["M7", 99.856, 0.5], ["M7", 99.856, 245.74], ["M7", 94.352, 0.5], ["M7", 94.352, 245.74], ["M7", 88.848, 0.5], ["M7", 88.848, 245.74], ["M7", 83.344, 0.5], ["M7", 83.344, 245.74], ["M7", 77.84, 0.5], ["M7", 77.84, 245.74], ["M7", 72.336, 0.5], ["M7", 72.336, 245.74], ["M7", 66.832, 0.5], ["M7", 66.832, 245.74], ["M7", 61.328, 0.5], ["M7", 61.328, 245.74], ["M7", 55.824, 0.5], ["M7", 55.824, 245.74], ["M7", 50.32, 0.5], ["M7", 50.32, 245.74], ["M7", 44.816, 0.5], ["M7", 44.816, 245.74], ["M7", 39.312, 0.5], ["M7", 39.312, 245.74], ["M7", 33.808, 0.5], ["M7", 33.808, 245.74], ["M7", 28.304, 0.5], ["M7", 28.304, 245.74], ["M7", 22.8, 0.5], ["M7", 22.8, 245.74], ["M7", 17.296, 0.5], ["M7", 17.296, 245.74], ["M7", 11.792, 0.5], ["M7", 11.792, 245.74], ["M7", 6.288, 0.5], ["M7", 6.288, 245.74]]
sources.VSS = [["M6", 0.5, 240.84], ["M6", 122.62, 240.84], ["M6", 0.5, 235.44], ["M6", 122.62, 235.44], ["M6", 0.5, 230.04], ["M6", 122.62, 230.04], ["M6", 0.5, 224.64], ["M6", 122.62, 224.64], ["M6", 0.5, 219.24], ["M6", 122.62, 219.24], ["M6", 0.5, 213.84], ["M6", 122.62, 213.84], ["M6", 0.5, 208.44], ["M6", 122.62, 208.44], ["M6", 0.5, 203.04], ["M6", 122.62, 203.04], ["M6", 0.5, 197.64], ["M6", 122.62, 197.64], ["M6", 0.5, 192.24], ["M6", 122.62, 192.24], ["M6", 0.5, 186.84], ["M6", 122.62, 186.84], ["M6", 0.5, 181.44], ["M6", 122.62, 181.44], ["M6", 0.5, 176.04], ["M6", 122.62, 176.04], ["M6", 0.5, 170.64], ["M6", 122.62, 170.64], ["M6", 0.5, 165.24], ["M6", 122.62, 165.24], ["M6", 0.5, 159.84], ["M6", 122.62, 159.84], ["M6", 0.5, 154.44], ["M6", 122.62, 154.44], ["M6", 0.5, 149.04], ["M6", 122.62, 149.04], ["M6", 0.5, 143.64], ["M6", 122.62, 143.64], ["M6", 0.5, 138.24], ["M6", 122.62, 138.24], ["M6", 0.5, 132.84], ["M6", 122.62, 132.84], ["M6", 0.5, 127.44], ["M6", 122.62, 127.44], ["M6", 0.5, 122.04], ["M6", 245.74, 122.04], ["M6", 0.5, 116.64], ["M6", 245.74, 116.64], ["M6", 0.5, 111.24], ["M6", 245.74, 111.24], ["M6", 0.5, 105.84], ["M6", 245.74, 105.84], ["M6", 0.5, 100.44], ["M6", 245.74, 100.44], ["M6", 0.5, 95.04], ["M6", 245.74, 95.04], ["M6", 0.5, 89.64], ["M6", 245.74, 89.64], ["M6", 0.5, 84.24], ["M6", 245.74, 84.24], ["M6", 0.5, 78.84], ["M6", 245.74, 78.84], ["M6", 0.5, 73.44], ["M6", 245.74, 73.44], ["M6", 0.5, 68.04], ["M6", 245.74, 68.04], ["M6", 0.5, 62.64], ["M6", 245.74, 62.64], ["M6", 0.5, 57.24], ["M6", 245.74, 57.24], ["M6", 0.5, 51.84], ["M6", 245.74, 51.84], ["M6", 0.5, 46.44], ["M6", 245.74, 46.44], ["M6", 0.5, 41.04], ["M6", 245.74, 41.04], ["M6", 0.5, 35.64], ["M6", 245.74, 35.64], ["M6", 0.5, 30.24], ["M6", 245.74, 30.24], ["M6", 0.5, 24.84], ["M6", 245.74, 24.84], ["M6", 0.5, 19.44], ["M6", 245.74, 19.44], ["M6", 0.5, 14.04], ["M6", 245.74, 14.04], ["M6", 0.5, 8.64], ["M6", 245.74, 8.64], ["M6", 0.5, 3.24], ["M6", 245.74, 3.24], ["M7", 240.208, 0.5], ["M7", 240.208, 122.62], ["M7", 234.704, 0.5], ["M7", 234.704, 122.62], ["M7", 229.2, 0.5], ["M7", 229.2, 122.62], ["M7", 223.696, 0.5], ["M7", 223.696, 122.62], ["M7", 218.192, 0.5], ["M7", 218.192, 122.62], ["M7", 212.688, 0.5], ["M7", 212.688, 122.62], ["M7", 207.184, 0.5], ["M7", 207.184, 122.62], ["M7", 201.68, 0.5], ["M7", 201.68, 122.62], ["M7", 196.176, 0.5], ["M7", 196.176, 122.62], ["M7", 190.672, 0.5], ["M7", 190.672, 122.62], ["M7", 185.168, 0.5], ["M7", 185.168, 122.62], ["M7", 179.664, 0.5], ["M7", 179.664, 122.62], ["M7", 174.16, 0.5], ["M7", 174.16, 122.62], ["M7", 168.656, 0.5], ["M7", 168.656, 122.62], ["M7", 163.152, 0.5], ["M7", 163.152, 122.62], ["M7", 157.648, 0.5], ["M7", 157.648, 122.62], ["M7", 152.144, 0.5], ["M7", 152.144, 122.62], ["M7", 146.64, 0.5], ["M7", 146.64, 122.62], ["M7", 141.136, 0.5], ["M7", 141.136, 122.62], ["M7", 135.632, 0.5], ["M7", 135.632, 122.62], ["M7", 130.128, 0.5], ["M7", 130.128, 122.62], ["M7", 124.624, 0.5], ["M7", 124.624, 122.62], ["M7", 119.12, 0.5], ["M7", 119.12, 245.74], ["M7", 113.616, 0.5], ["M7", 113.616, 245.74], ["M7", 108.112, 0.5], ["M7", 108.112, 245.74], ["M7", 102.608, 0.5], ["M7", 102.608, 245.74], ["M7", 97.104, 0.5], ["M7", 97.104, 245.74], ["M7", 91.6, 0.5], ["M7", 91.6, 245.74], ["M7", 86.096, 0.5], ["M7", 86.096, 245.74], ["M7", 80.592, 0.5], ["M7", 80.592, 245.74], ["M7", 75.088, 0.5], ["M7", 75.088, 245.74], ["M7", 69.584, 0.5], ["M7", 69.584, 245.74], ["M7", 64.08, 0.5], ["M7", 64.08, 245.74], ["M7", 58.576, 0.5], ["M7", 58.576, 245.74], ["M7", 53.072, 0.5], ["M7", 53.072, 245.74], ["M7", 47.568, 0.5], ["M7", 47.568, 245.74], ["M7", 42.064, 0.5], ["M7", 42.064, 245.74], ["M7", 36.56, 0.5], ["M7", 36.56, 245.74], ["M7", 31.056, 0.5], ["M7", 31.056, 245.74], ["M7", 25.552, 0.5], ["M7", 25.552, 245.74], ["M7", 20.048, 0.5], ["M7", 20.048, 245.74], ["M7", 14.544, 0.5], ["M7", 14.544, 245.74], ["M7", 9.04, 0.5], ["M7", 9.04, 245.74], ["M7", 3.536, 0.5], ["M7", 3.536, 245.74]]
