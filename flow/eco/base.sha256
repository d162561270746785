# Release 1.1 of the top (commit 17376ed): the top's final DEF and the lane's
# stream, as the release's own flow writes them
43f017e2d269149dcf79deb78cf9b21f260fc02ef7f8ad7761fbc0b43dcba091  build/ess_top/final.def
318bc8c5c000fe177c271281a693f7acfea532a5d2726d7c6c7d4fa1be28dbb9  build/ess_lane/ess_lane.gds
