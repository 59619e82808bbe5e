# ------------------------------------------------------------------
# power_sources.toml   Supply source points on the bump pads,
# written by flow/power_sources.tcl from the power grid database
# ------------------------------------------------------------------

[power]
sources.VDD = [
  ["M9",  216.073,   11.720],
  ["M9",  216.073,   15.720],
  ["M9",  216.073,   19.720],
  ["M9",  201.873,   11.720],
  ["M9",  201.873,   15.720],
  ["M9",  201.873,   19.720],
  ["M9",  213.173,   11.720],
  ["M9",  213.173,   15.720],
  ["M9",  213.173,   19.720],
  ["M9",  208.973,   11.720],
  ["M9",  208.973,   15.720],
  ["M9",  208.973,   19.720],
  ["M9",  204.773,   11.720],
  ["M9",  204.773,   15.720],
  ["M9",  204.773,   19.720],
  ["M9",  216.073,   61.720],
  ["M9",  216.073,   65.720],
  ["M9",  216.073,   69.720],
  ["M9",  201.873,   61.720],
  ["M9",  201.873,   65.720],
  ["M9",  201.873,   69.720],
  ["M9",  213.173,   61.720],
  ["M9",  213.173,   65.720],
  ["M9",  213.173,   69.720],
  ["M9",  208.973,   61.720],
  ["M9",  208.973,   65.720],
  ["M9",  208.973,   69.720],
  ["M9",  204.773,   61.720],
  ["M9",  204.773,   65.720],
  ["M9",  204.773,   69.720],
  ["M9",  216.073,  111.720],
  ["M9",  216.073,  115.720],
  ["M9",  216.073,  119.720],
  ["M9",  201.873,  111.720],
  ["M9",  201.873,  115.720],
  ["M9",  201.873,  119.720],
  ["M9",  213.173,  111.720],
  ["M9",  213.173,  115.720],
  ["M9",  213.173,  119.720],
  ["M9",  208.973,  111.720],
  ["M9",  208.973,  115.720],
  ["M9",  208.973,  119.720],
  ["M9",  204.773,  111.720],
  ["M9",  204.773,  115.720],
  ["M9",  204.773,  119.720],
  ["M9",  216.073,  161.720],
  ["M9",  216.073,  165.720],
  ["M9",  216.073,  169.720],
  ["M9",  201.873,  161.720],
  ["M9",  201.873,  165.720],
  ["M9",  201.873,  169.720],
  ["M9",  213.173,  161.720],
  ["M9",  213.173,  165.720],
  ["M9",  213.173,  169.720],
  ["M9",  208.973,  161.720],
  ["M9",  208.973,  165.720],
  ["M9",  208.973,  169.720],
  ["M9",  204.773,  161.720],
  ["M9",  204.773,  165.720],
  ["M9",  204.773,  169.720],
  ["M9",  166.073,   11.720],
  ["M9",  166.073,   15.720],
  ["M9",  166.073,   19.720],
  ["M9",  151.873,   11.720],
  ["M9",  151.873,   15.720],
  ["M9",  151.873,   19.720],
  ["M9",  163.173,   11.720],
  ["M9",  163.173,   15.720],
  ["M9",  163.173,   19.720],
  ["M9",  158.973,   11.720],
  ["M9",  158.973,   15.720],
  ["M9",  158.973,   19.720],
  ["M9",  154.773,   11.720],
  ["M9",  154.773,   15.720],
  ["M9",  154.773,   19.720],
  ["M9",  166.073,   61.720],
  ["M9",  166.073,   65.720],
  ["M9",  166.073,   69.720],
  ["M9",  151.873,   61.720],
  ["M9",  151.873,   65.720],
  ["M9",  151.873,   69.720],
  ["M9",  163.173,   61.720],
  ["M9",  163.173,   65.720],
  ["M9",  163.173,   69.720],
  ["M9",  158.973,   61.720],
  ["M9",  158.973,   65.720],
  ["M9",  158.973,   69.720],
  ["M9",  154.773,   61.720],
  ["M9",  154.773,   65.720],
  ["M9",  154.773,   69.720],
  ["M9",  166.073,  111.720],
  ["M9",  166.073,  115.720],
  ["M9",  166.073,  119.720],
  ["M9",  151.873,  111.720],
  ["M9",  151.873,  115.720],
  ["M9",  151.873,  119.720],
  ["M9",  163.173,  111.720],
  ["M9",  163.173,  115.720],
  ["M9",  163.173,  119.720],
  ["M9",  158.973,  111.720],
  ["M9",  158.973,  115.720],
  ["M9",  158.973,  119.720],
  ["M9",  154.773,  111.720],
  ["M9",  154.773,  115.720],
  ["M9",  154.773,  119.720],
  ["M9",  166.073,  161.720],
  ["M9",  166.073,  165.720],
  ["M9",  166.073,  169.720],
  ["M9",  151.873,  161.720],
  ["M9",  151.873,  165.720],
  ["M9",  151.873,  169.720],
  ["M9",  163.173,  161.720],
  ["M9",  163.173,  165.720],
  ["M9",  163.173,  169.720],
  ["M9",  158.973,  161.720],
  ["M9",  158.973,  165.720],
  ["M9",  158.973,  169.720],
  ["M9",  154.773,  161.720],
  ["M9",  154.773,  165.720],
  ["M9",  154.773,  169.720],
  ["M9",  116.073,   11.720],
  ["M9",  116.073,   15.720],
  ["M9",  116.073,   19.720],
  ["M9",  101.873,   11.720],
  ["M9",  101.873,   15.720],
  ["M9",  101.873,   19.720],
  ["M9",  113.173,   11.720],
  ["M9",  113.173,   15.720],
  ["M9",  113.173,   19.720],
  ["M9",  108.973,   11.720],
  ["M9",  108.973,   15.720],
  ["M9",  108.973,   19.720],
  ["M9",  104.773,   11.720],
  ["M9",  104.773,   15.720],
  ["M9",  104.773,   19.720],
  ["M9",  116.073,   61.720],
  ["M9",  116.073,   65.720],
  ["M9",  116.073,   69.720],
  ["M9",  101.873,   61.720],
  ["M9",  101.873,   65.720],
  ["M9",  101.873,   69.720],
  ["M9",  113.173,   61.720],
  ["M9",  113.173,   65.720],
  ["M9",  113.173,   69.720],
  ["M9",  108.973,   61.720],
  ["M9",  108.973,   65.720],
  ["M9",  108.973,   69.720],
  ["M9",  104.773,   61.720],
  ["M9",  104.773,   65.720],
  ["M9",  104.773,   69.720],
  ["M9",  116.073,  111.720],
  ["M9",  116.073,  115.720],
  ["M9",  116.073,  119.720],
  ["M9",  101.873,  111.720],
  ["M9",  101.873,  115.720],
  ["M9",  101.873,  119.720],
  ["M9",  113.173,  111.720],
  ["M9",  113.173,  115.720],
  ["M9",  113.173,  119.720],
  ["M9",  108.973,  111.720],
  ["M9",  108.973,  115.720],
  ["M9",  108.973,  119.720],
  ["M9",  104.773,  111.720],
  ["M9",  104.773,  115.720],
  ["M9",  104.773,  119.720],
  ["M9",  116.073,  161.720],
  ["M9",  116.073,  165.720],
  ["M9",  116.073,  169.720],
  ["M9",  101.873,  161.720],
  ["M9",  101.873,  165.720],
  ["M9",  101.873,  169.720],
  ["M9",  113.173,  161.720],
  ["M9",  113.173,  165.720],
  ["M9",  113.173,  169.720],
  ["M9",  108.973,  161.720],
  ["M9",  108.973,  165.720],
  ["M9",  108.973,  169.720],
  ["M9",  104.773,  161.720],
  ["M9",  104.773,  165.720],
  ["M9",  104.773,  169.720],
  ["M9",   66.073,   11.720],
  ["M9",   66.073,   15.720],
  ["M9",   66.073,   19.720],
  ["M9",   51.873,   11.720],
  ["M9",   51.873,   15.720],
  ["M9",   51.873,   19.720],
  ["M9",   63.173,   11.720],
  ["M9",   63.173,   15.720],
  ["M9",   63.173,   19.720],
  ["M9",   58.973,   11.720],
  ["M9",   58.973,   15.720],
  ["M9",   58.973,   19.720],
  ["M9",   54.773,   11.720],
  ["M9",   54.773,   15.720],
  ["M9",   54.773,   19.720],
  ["M9",   66.073,   61.720],
  ["M9",   66.073,   65.720],
  ["M9",   66.073,   69.720],
  ["M9",   51.873,   61.720],
  ["M9",   51.873,   65.720],
  ["M9",   51.873,   69.720],
  ["M9",   63.173,   61.720],
  ["M9",   63.173,   65.720],
  ["M9",   63.173,   69.720],
  ["M9",   58.973,   61.720],
  ["M9",   58.973,   65.720],
  ["M9",   58.973,   69.720],
  ["M9",   54.773,   61.720],
  ["M9",   54.773,   65.720],
  ["M9",   54.773,   69.720],
  ["M9",   66.073,  111.720],
  ["M9",   66.073,  115.720],
  ["M9",   66.073,  119.720],
  ["M9",   51.873,  111.720],
  ["M9",   51.873,  115.720],
  ["M9",   51.873,  119.720],
  ["M9",   63.173,  111.720],
  ["M9",   63.173,  115.720],
  ["M9",   63.173,  119.720],
  ["M9",   58.973,  111.720],
  ["M9",   58.973,  115.720],
  ["M9",   58.973,  119.720],
  ["M9",   54.773,  111.720],
  ["M9",   54.773,  115.720],
  ["M9",   54.773,  119.720],
  ["M9",   66.073,  161.720],
  ["M9",   66.073,  165.720],
  ["M9",   66.073,  169.720],
  ["M9",   51.873,  161.720],
  ["M9",   51.873,  165.720],
  ["M9",   51.873,  169.720],
  ["M9",   63.173,  161.720],
  ["M9",   63.173,  165.720],
  ["M9",   63.173,  169.720],
  ["M9",   58.973,  161.720],
  ["M9",   58.973,  165.720],
  ["M9",   58.973,  169.720],
  ["M9",   54.773,  161.720],
  ["M9",   54.773,  165.720],
  ["M9",   54.773,  169.720],
  ["M9",   16.073,   11.720],
  ["M9",   16.073,   15.720],
  ["M9",   16.073,   19.720],
  ["M9",    1.873,   11.720],
  ["M9",    1.873,   15.720],
  ["M9",    1.873,   19.720],
  ["M9",   13.173,   11.720],
  ["M9",   13.173,   15.720],
  ["M9",   13.173,   19.720],
  ["M9",    8.973,   11.720],
  ["M9",    8.973,   15.720],
  ["M9",    8.973,   19.720],
  ["M9",    4.773,   11.720],
  ["M9",    4.773,   15.720],
  ["M9",    4.773,   19.720],
  ["M9",   16.073,   61.720],
  ["M9",   16.073,   65.720],
  ["M9",   16.073,   69.720],
  ["M9",    1.873,   61.720],
  ["M9",    1.873,   65.720],
  ["M9",    1.873,   69.720],
  ["M9",   13.173,   61.720],
  ["M9",   13.173,   65.720],
  ["M9",   13.173,   69.720],
  ["M9",    8.973,   61.720],
  ["M9",    8.973,   65.720],
  ["M9",    8.973,   69.720],
  ["M9",    4.773,   61.720],
  ["M9",    4.773,   65.720],
  ["M9",    4.773,   69.720],
  ["M9",   16.073,  111.720],
  ["M9",   16.073,  115.720],
  ["M9",   16.073,  119.720],
  ["M9",    1.873,  111.720],
  ["M9",    1.873,  115.720],
  ["M9",    1.873,  119.720],
  ["M9",   13.173,  111.720],
  ["M9",   13.173,  115.720],
  ["M9",   13.173,  119.720],
  ["M9",    8.973,  111.720],
  ["M9",    8.973,  115.720],
  ["M9",    8.973,  119.720],
  ["M9",    4.773,  111.720],
  ["M9",    4.773,  115.720],
  ["M9",    4.773,  119.720],
  ["M9",   16.073,  161.720],
  ["M9",   16.073,  165.720],
  ["M9",   16.073,  169.720],
  ["M9",    1.873,  161.720],
  ["M9",    1.873,  165.720],
  ["M9",    1.873,  169.720],
  ["M9",   13.173,  161.720],
  ["M9",   13.173,  165.720],
  ["M9",   13.173,  169.720],
  ["M9",    8.973,  161.720],
  ["M9",    8.973,  165.720],
  ["M9",    8.973,  169.720],
  ["M9",    4.773,  161.720],
  ["M9",    4.773,  165.720],
  ["M9",    4.773,  169.720],
]
sources.VSS = [
  ["M9",  241.073,   11.720],
  ["M9",  241.073,   15.720],
  ["M9",  241.073,   19.720],
  ["M9",  226.873,   11.720],
  ["M9",  226.873,   15.720],
  ["M9",  226.873,   19.720],
  ["M9",  238.173,   11.720],
  ["M9",  238.173,   15.720],
  ["M9",  238.173,   19.720],
  ["M9",  233.973,   11.720],
  ["M9",  233.973,   15.720],
  ["M9",  233.973,   19.720],
  ["M9",  229.773,   11.720],
  ["M9",  229.773,   15.720],
  ["M9",  229.773,   19.720],
  ["M9",  241.073,   61.720],
  ["M9",  241.073,   65.720],
  ["M9",  241.073,   69.720],
  ["M9",  226.873,   61.720],
  ["M9",  226.873,   65.720],
  ["M9",  226.873,   69.720],
  ["M9",  238.173,   61.720],
  ["M9",  238.173,   65.720],
  ["M9",  238.173,   69.720],
  ["M9",  233.973,   61.720],
  ["M9",  233.973,   65.720],
  ["M9",  233.973,   69.720],
  ["M9",  229.773,   61.720],
  ["M9",  229.773,   65.720],
  ["M9",  229.773,   69.720],
  ["M9",  241.073,  111.720],
  ["M9",  241.073,  115.720],
  ["M9",  241.073,  119.720],
  ["M9",  226.873,  111.720],
  ["M9",  226.873,  115.720],
  ["M9",  226.873,  119.720],
  ["M9",  238.173,  111.720],
  ["M9",  238.173,  115.720],
  ["M9",  238.173,  119.720],
  ["M9",  233.973,  111.720],
  ["M9",  233.973,  115.720],
  ["M9",  233.973,  119.720],
  ["M9",  229.773,  111.720],
  ["M9",  229.773,  115.720],
  ["M9",  229.773,  119.720],
  ["M9",  241.073,  161.720],
  ["M9",  241.073,  165.720],
  ["M9",  241.073,  169.720],
  ["M9",  226.873,  161.720],
  ["M9",  226.873,  165.720],
  ["M9",  226.873,  169.720],
  ["M9",  238.173,  161.720],
  ["M9",  238.173,  165.720],
  ["M9",  238.173,  169.720],
  ["M9",  233.973,  161.720],
  ["M9",  233.973,  165.720],
  ["M9",  233.973,  169.720],
  ["M9",  229.773,  161.720],
  ["M9",  229.773,  165.720],
  ["M9",  229.773,  169.720],
  ["M9",  191.073,   11.720],
  ["M9",  191.073,   15.720],
  ["M9",  191.073,   19.720],
  ["M9",  176.873,   11.720],
  ["M9",  176.873,   15.720],
  ["M9",  176.873,   19.720],
  ["M9",  188.173,   11.720],
  ["M9",  188.173,   15.720],
  ["M9",  188.173,   19.720],
  ["M9",  183.973,   11.720],
  ["M9",  183.973,   15.720],
  ["M9",  183.973,   19.720],
  ["M9",  179.773,   11.720],
  ["M9",  179.773,   15.720],
  ["M9",  179.773,   19.720],
  ["M9",  191.073,   61.720],
  ["M9",  191.073,   65.720],
  ["M9",  191.073,   69.720],
  ["M9",  176.873,   61.720],
  ["M9",  176.873,   65.720],
  ["M9",  176.873,   69.720],
  ["M9",  188.173,   61.720],
  ["M9",  188.173,   65.720],
  ["M9",  188.173,   69.720],
  ["M9",  183.973,   61.720],
  ["M9",  183.973,   65.720],
  ["M9",  183.973,   69.720],
  ["M9",  179.773,   61.720],
  ["M9",  179.773,   65.720],
  ["M9",  179.773,   69.720],
  ["M9",  191.073,  111.720],
  ["M9",  191.073,  115.720],
  ["M9",  191.073,  119.720],
  ["M9",  176.873,  111.720],
  ["M9",  176.873,  115.720],
  ["M9",  176.873,  119.720],
  ["M9",  188.173,  111.720],
  ["M9",  188.173,  115.720],
  ["M9",  188.173,  119.720],
  ["M9",  183.973,  111.720],
  ["M9",  183.973,  115.720],
  ["M9",  183.973,  119.720],
  ["M9",  179.773,  111.720],
  ["M9",  179.773,  115.720],
  ["M9",  179.773,  119.720],
  ["M9",  191.073,  161.720],
  ["M9",  191.073,  165.720],
  ["M9",  191.073,  169.720],
  ["M9",  176.873,  161.720],
  ["M9",  176.873,  165.720],
  ["M9",  176.873,  169.720],
  ["M9",  188.173,  161.720],
  ["M9",  188.173,  165.720],
  ["M9",  188.173,  169.720],
  ["M9",  183.973,  161.720],
  ["M9",  183.973,  165.720],
  ["M9",  183.973,  169.720],
  ["M9",  179.773,  161.720],
  ["M9",  179.773,  165.720],
  ["M9",  179.773,  169.720],
  ["M9",  141.073,   11.720],
  ["M9",  141.073,   15.720],
  ["M9",  141.073,   19.720],
  ["M9",  126.873,   11.720],
  ["M9",  126.873,   15.720],
  ["M9",  126.873,   19.720],
  ["M9",  138.173,   11.720],
  ["M9",  138.173,   15.720],
  ["M9",  138.173,   19.720],
  ["M9",  133.973,   11.720],
  ["M9",  133.973,   15.720],
  ["M9",  133.973,   19.720],
  ["M9",  129.773,   11.720],
  ["M9",  129.773,   15.720],
  ["M9",  129.773,   19.720],
  ["M9",  141.073,   61.720],
  ["M9",  141.073,   65.720],
  ["M9",  141.073,   69.720],
  ["M9",  126.873,   61.720],
  ["M9",  126.873,   65.720],
  ["M9",  126.873,   69.720],
  ["M9",  138.173,   61.720],
  ["M9",  138.173,   65.720],
  ["M9",  138.173,   69.720],
  ["M9",  133.973,   61.720],
  ["M9",  133.973,   65.720],
  ["M9",  133.973,   69.720],
  ["M9",  129.773,   61.720],
  ["M9",  129.773,   65.720],
  ["M9",  129.773,   69.720],
  ["M9",  141.073,  111.720],
  ["M9",  141.073,  115.720],
  ["M9",  141.073,  119.720],
  ["M9",  126.873,  111.720],
  ["M9",  126.873,  115.720],
  ["M9",  126.873,  119.720],
  ["M9",  138.173,  111.720],
  ["M9",  138.173,  115.720],
  ["M9",  138.173,  119.720],
  ["M9",  133.973,  111.720],
  ["M9",  133.973,  115.720],
  ["M9",  133.973,  119.720],
  ["M9",  129.773,  111.720],
  ["M9",  129.773,  115.720],
  ["M9",  129.773,  119.720],
  ["M9",  141.073,  161.720],
  ["M9",  141.073,  165.720],
  ["M9",  141.073,  169.720],
  ["M9",  126.873,  161.720],
  ["M9",  126.873,  165.720],
  ["M9",  126.873,  169.720],
  ["M9",  138.173,  161.720],
  ["M9",  138.173,  165.720],
  ["M9",  138.173,  169.720],
  ["M9",  133.973,  161.720],
  ["M9",  133.973,  165.720],
  ["M9",  133.973,  169.720],
  ["M9",  129.773,  161.720],
  ["M9",  129.773,  165.720],
  ["M9",  129.773,  169.720],
  ["M9",   91.073,   11.720],
  ["M9",   91.073,   15.720],
  ["M9",   91.073,   19.720],
  ["M9",   76.873,   11.720],
  ["M9",   76.873,   15.720],
  ["M9",   76.873,   19.720],
  ["M9",   88.173,   11.720],
  ["M9",   88.173,   15.720],
  ["M9",   88.173,   19.720],
  ["M9",   83.973,   11.720],
  ["M9",   83.973,   15.720],
  ["M9",   83.973,   19.720],
  ["M9",   79.773,   11.720],
  ["M9",   79.773,   15.720],
  ["M9",   79.773,   19.720],
  ["M9",   91.073,   61.720],
  ["M9",   91.073,   65.720],
  ["M9",   91.073,   69.720],
  ["M9",   76.873,   61.720],
  ["M9",   76.873,   65.720],
  ["M9",   76.873,   69.720],
  ["M9",   88.173,   61.720],
  ["M9",   88.173,   65.720],
  ["M9",   88.173,   69.720],
  ["M9",   83.973,   61.720],
  ["M9",   83.973,   65.720],
  ["M9",   83.973,   69.720],
  ["M9",   79.773,   61.720],
  ["M9",   79.773,   65.720],
  ["M9",   79.773,   69.720],
  ["M9",   91.073,  111.720],
  ["M9",   91.073,  115.720],
  ["M9",   91.073,  119.720],
  ["M9",   76.873,  111.720],
  ["M9",   76.873,  115.720],
  ["M9",   76.873,  119.720],
  ["M9",   88.173,  111.720],
  ["M9",   88.173,  115.720],
  ["M9",   88.173,  119.720],
  ["M9",   83.973,  111.720],
  ["M9",   83.973,  115.720],
  ["M9",   83.973,  119.720],
  ["M9",   79.773,  111.720],
  ["M9",   79.773,  115.720],
  ["M9",   79.773,  119.720],
  ["M9",   91.073,  161.720],
  ["M9",   91.073,  165.720],
  ["M9",   91.073,  169.720],
  ["M9",   76.873,  161.720],
  ["M9",   76.873,  165.720],
  ["M9",   76.873,  169.720],
  ["M9",   88.173,  161.720],
  ["M9",   88.173,  165.720],
  ["M9",   88.173,  169.720],
  ["M9",   83.973,  161.720],
  ["M9",   83.973,  165.720],
  ["M9",   83.973,  169.720],
  ["M9",   79.773,  161.720],
  ["M9",   79.773,  165.720],
  ["M9",   79.773,  169.720],
  ["M9",   41.073,   11.720],
  ["M9",   41.073,   15.720],
  ["M9",   41.073,   19.720],
  ["M9",   26.873,   11.720],
  ["M9",   26.873,   15.720],
  ["M9",   26.873,   19.720],
  ["M9",   38.173,   11.720],
  ["M9",   38.173,   15.720],
  ["M9",   38.173,   19.720],
  ["M9",   33.973,   11.720],
  ["M9",   33.973,   15.720],
  ["M9",   33.973,   19.720],
  ["M9",   29.773,   11.720],
  ["M9",   29.773,   15.720],
  ["M9",   29.773,   19.720],
  ["M9",   41.073,   61.720],
  ["M9",   41.073,   65.720],
  ["M9",   41.073,   69.720],
  ["M9",   26.873,   61.720],
  ["M9",   26.873,   65.720],
  ["M9",   26.873,   69.720],
  ["M9",   38.173,   61.720],
  ["M9",   38.173,   65.720],
  ["M9",   38.173,   69.720],
  ["M9",   33.973,   61.720],
  ["M9",   33.973,   65.720],
  ["M9",   33.973,   69.720],
  ["M9",   29.773,   61.720],
  ["M9",   29.773,   65.720],
  ["M9",   29.773,   69.720],
  ["M9",   41.073,  111.720],
  ["M9",   41.073,  115.720],
  ["M9",   41.073,  119.720],
  ["M9",   26.873,  111.720],
  ["M9",   26.873,  115.720],
  ["M9",   26.873,  119.720],
  ["M9",   38.173,  111.720],
  ["M9",   38.173,  115.720],
  ["M9",   38.173,  119.720],
  ["M9",   33.973,  111.720],
  ["M9",   33.973,  115.720],
  ["M9",   33.973,  119.720],
  ["M9",   29.773,  111.720],
  ["M9",   29.773,  115.720],
  ["M9",   29.773,  119.720],
  ["M9",   41.073,  161.720],
  ["M9",   41.073,  165.720],
  ["M9",   41.073,  169.720],
  ["M9",   26.873,  161.720],
  ["M9",   26.873,  165.720],
  ["M9",   26.873,  169.720],
  ["M9",   38.173,  161.720],
  ["M9",   38.173,  165.720],
  ["M9",   38.173,  169.720],
  ["M9",   33.973,  161.720],
  ["M9",   33.973,  165.720],
  ["M9",   33.973,  169.720],
  ["M9",   29.773,  161.720],
  ["M9",   29.773,  165.720],
  ["M9",   29.773,  169.720],
]
